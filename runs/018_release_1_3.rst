Release 1.3
===========

Release 1.3 is release 1.2's layout with the first change of function made in the metal layers alone: policy row 2 punts LLDP (0x88CC) beside EAPOL (specification, section Port policy).
The change is one comparison, the one that loads ``u_lookup.read_eapol``, and it was made on release 1.2's final slice database by ``make eco-lldp`` from the patches in ``eco/lldp/``, with ``rtl/``, ``tb/``, the constraints, the flow, the outline and the pins as released.
The sign-off command ran whole with ``--record`` on commit a4bed03, on the two configurations of release 1.2 and then on the two of the change, slice first::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS nac_slice_lldp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nac_top_lldp: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of these four runs (commits 43e9ce9 and 39d9829, which add only those rows to a4bed03; release 1.3 is commit 39d9829).
The figures of release 1.2's two runs came out exactly as recorded in run record 017.
The top's run of the change judged the changed slice by its own run (``levels``: ``build/signoff/nac_slice_lldp/report.json says PASS``, review row 30).

Base and patch
--------------

The change starts by checking the base: both final DEFs of a build at 8 threads must have the digests that run record 017 gives (review row 32), and a slice DEF with one logic cell moved by a site stops it (``make eco-lldp-base-bad``).
The RTL patch adds ``ETHERTYPE_LLDP`` to the package and the second comparison to the register's load; the testbench patch was written from the specification's new row by another author than the RTL patch (review row 33).
make applies both to a copy under ``build/eco/lldp/src/`` and synthesizes the copy with the release's script and settings at 8 threads: 8,338 cells at the slice against 8,332, and a top netlist byte for byte the release's.

The registers whose next state differs were found by the equivalence tool, register by register, against the release's netlists.
Its diagnosis names the points of one difference only, so each register found has its data pin cut to a port in both netlists and the comparison runs again until it proves the rest equal:

.. list-table::
   :header-rows: 1

   * - comparison
     - rounds
     - registers that differ
   * - slice, the change
     - 2 (about 6 s each)
     - ``u_lookup.read_eapol``
   * - top, the change
     - 1
     - none
   * - slice, a bad patch that also alters ``read_vid``
     - 3
     - ``u_lookup.read_eapol``, ``u_lookup.read_vid[0]``: the change stops

The cone
--------

The patched netlist's next-state cone of ``read_eapol`` has 12 cells (an AND5 pair, an AND4, an AO32 that holds the value while ``lookup_valid`` is low, an XOR2 of bits 65 and 70 among them) and 18 leaves: the descriptor register's 16 ethertype bits, ``lookup_valid`` and ``read_eapol`` itself.
Mapped onto the spare mix's gates alone, synthesis first used four AND2 cells, one a cluster, so four clusters; with AND2 barred it gave 13 cells in two clusters (three NAND2, two NAND3, two NOR3, a NOR2, an OR2, an INV, an AOI21, an OAI21 and an OAI22), which was kept.
The map was checked against the cone over all 262,144 input patterns, and a map with one NOR3 turned into an OR3 fails that check (``make eco-lldp-cone-bad``).

The spares were chosen by the least wire to each cell's inputs and loads, with a toll of 5 um for a cluster that no other cell of the cone uses; ``spare_06`` and ``spare_11``, about 10 um from the descriptor register and from ``read_eapol``, took all 13 (integration notes, section The LLDP change).
The old cone stays in place: its output net loses its one load and its wires.

Routing
-------

The connections were made on release 1.2's final database, and the nets whose pins changed lost their wires: 13 new nets, 18 leaves that gained a load, the old cone's output and the tie nets of the two clusters, 34 in all.
They were routed in a session read from the patched DEF, in which the other 11,546 nets were made special, their 279,908 wire and via shapes held as fixed special wiring, on M2 and M3 (the router's pin access adds M1 and V1).
Global and detailed routing took under 3 s and ended with no violation (358 um of wire, 338 vias), and the 34 nets' wiring was spliced into the patched DEF, whose other nets keep the release's wiring; the whole change, from the base check to the changed slice's views, takes about a minute.
A first try on M2 to M4 also routed clean; M2 and M3 were kept because they leave M4 free of new wire.
Two leaf nets lost an M3 to M4 via of their release wiring, so V3 and M4 still change: the masks that the change cuts are M1, V1, M2, V2, M3, V3 and M4, and V4 and M5 are unchanged.

.. list-table:: The sign-off's frozen check of the changed slice against release 1.2
   :header-rows: 1

   * - item
     - result
   * - ports, pins, pin order, outline, placement, base layers (fill included), clock tree
     - no change
   * - layers V4 and M5
     - no change
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 34, the change's own
   * - layers M1 to M4 with V1 to V3 (a probe run, not kept)
     - 30, 30, 34, 30, 30, 2 and 2 nets changed on M1, V1, M2, V2, M3, V3 and M4

The top's configuration of the change keeps its netlist, placement, base layers and every layer from M1 to M9; its frozen check reads no change.
The frozen check's start is release 1.2's final layout read from its checked DEF and written by OpenROAD, because the layout tool writes its databases in a newer schema (0.139) than the sign-off's OpenROAD reads (0.129), and the check refuses a start whose layout is the final layout itself, as the top's is.

Timing
------

The path into ``read_eapol`` on extracted parasitics, before and after:

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.2 (old cone)
     - release 1.3 (spares)
   * - SS, setup
     - +565.6 ps, from ``lookup_valid``
     - +582.5 ps, from ``descriptor[67]``
   * - FF, hold
     - +47.1 ps, from ``descriptor[68]``
     - +42.9 ps, from ``lookup_valid``

No hold fix was needed.
The slice's timing views were written again, one corner a session; its LEF is release 1.2's but for the order of the supply pins.
Flat timing through both levels with the changed slice at all four positions (``make targets-lldp``): setup at SS +15.5 ps and hold at FF +5.4 ps in ``func``, +4,543.7 ps and +5.4 ps in ``shift``, as at release 1.2.
The slice budgets hold at all four positions in both orientations: the worst flat setup through a slice group is +44 ps at SS and the worst hold +6 ps (7 ps at release 1.2), in ``func``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (record 017)
     - release 1.3
   * - sign-off setup and hold, slice
     - +45.0 ps, +5.0 ps
     - +45.0 ps, +5.2 ps
   * - sign-off setup and hold, top (slices by their views)
     - +32.3 ps, +3.0 ps
     - +32.3 ps, +3.0 ps
   * - cells at synthesis, slice
     - 8,332
     - 8,338 (the patched RTL; the layout's cells are release 1.2's)
   * - flat setup at SS and hold at FF, ``func``
     - +15.5 ps, +5.4 ps
     - +15.5 ps, +5.4 ps
   * - flat setup at SS and hold at FF, ``shift``
     - +4,544.3 ps, +5.4 ps
     - +4,543.7 ps, +5.4 ps
   * - insertion at SS, late derate; skew at SS and FF
     - 457.0 ps; 60.1 ps, 39.4 ps
     - 457.0 ps; 60.1 ps, 39.4 ps
   * - hold cells (spares left out), SLVT share, flat utilization
     - 164.4 um2, 0.24%, 52.70%
     - the same
   * - spare share and reach, slice and top
     - 1.96%, 21.5 um; 1.79%, 22.8 um
     - the same; 13 of the slice's 272 spare gates used
   * - static drop through both levels, VDD and VSS
     - 2.355%, 1.792%
     - 2.355% (slice 0.492%, top 1.864%), 1.792%
   * - power at TT on the workload, slice and block
     - 45.417 mW, 213.4 mW
     - 45.419 mW, 213.4 mW
   * - leakage at TT, slice and top's own
     - 1.036 mW and 0.662 mW
     - 1.036 mW and 0.662 mW

Every figure but the drop holds release 1.2's bound with release 1.2's allowances in ``make targets-lldp``, which reads the drop from the change's two runs; the drop stays held to release 1.1's bound (2.15% and 0.05 points) and fails it as at release 1.2.
The 13 used spares add 0.2 uW at TT; power and leakage are estimates, since the SRAMs' typical-only views carry most of both.

Project checks on the changed design
------------------------------------

``make eco-lldp-checks`` ran every own check of the change:

- the spare check with the change's list: 13 spares carry exactly their listed connections and every other spare is present, unmoved, tied and unloaded; spare share 1.96%, reach 21.5 um; its nine bad inputs of release 1.2 and four new ones (a used spare left off the list, a used input put back on its tie net, a list naming a free spare, a free spare's output connected) fail on their own parts;
- the routed changed slice proved equal to the patched RTL, register by register, with the 13 used spares kept as logic and 275 taken out (16 s); the bad lists (a used spare left out, misnamed, rewired or still tied) are refused, and the changed slice against release 1.2's RTL fails at ``read_eapol``;
- the scan flush through all 20 chains of the changed netlists, with no wrong or unknown bit, and the four-state run with no control output unknown;
- the floorplan and scan check: 272 spare gates and 16 spare flops in the slice, none on a chain;
- the bench's own mutant run: the ``lldp`` run of both benches passes on the patched RTL, fails on release 1.2's, and catches 66 of 66 mutants (each bit of both constants, each comparison blind to one bit, the OR made an AND, and a punt that raises a new-host event);
- the targets check against release 1.2's figures: every check passes but the drop, below.

Clean-checkout sign-off
-----------------------

``make signoff`` on a clean checkout of commit 39d9829, with an empty home folder and 8 threads, took 125 minutes, beside the ``--release`` runs below, and ended::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nac_slice_lldp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top_lldp: 31 passed; not applicable: antenna, rebuilt, faults

Its release 1.2 layouts had record 017's DEF digests and were byte for byte those of the working build, and so were the changed slice's final database, DEF (sha256 ``336b969e8c27``), netlist, SPEF, constraints, LEF and Liberty at all three corners.
Every own check of the change and of release 1.2 passed but the two targets checks, which failed on the static drop alone, as listed; the make target exits non-zero for that reason only.
``signoff run --release`` then ran whole, one configuration at a time, on each of the four configurations of the working build of the same commit, whose layouts are those of the clean checkout::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nac_slice_lldp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top_lldp: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 is signed off by the sign-off command on all four configurations, with the drop bound of the project's own targets check open.

Not run or not judged
---------------------

- The static drop on VDD through both levels stays over release 1.1's bound, as at release 1.2 (``targets_ir`` in ``signoff/pending``): a metal-only change does not mend the grid at the channel ends.
- The sign-off's own mutant draw did not land on the changed comparison; the bench's own mutant run covers it.
- The top bench runs the ``lldp`` stimulus at the end of its ``policy`` run, since the sign-off takes at most twelve runs of the design's bench; the slice port bench runs it alone.
- Keeping a leaf net's release wiring and routing only its new branch would leave V3 and M4 unchanged; the router session reroutes a changed net whole, and that was not tried.
- The DRC windows, the slice's global-route overflow and the event path stand as at release 1.2.
