Release 1.2
===========

Release 1.2 adds spare clusters to both levels at the RTL, outline, pin places, scan ports and bench of release 1.1, so that a later change of function can be made in the metal layers alone.
Both levels were built from an empty folder on commit 62ac29a with 8 threads, and each level's final report matched the trial build of the same flow line by line.
The sign-off command then ran whole on each level, slice first, with ``--record``::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of these two runs.
The sign-off needs no entry for the spares and flagged none of them: its equivalence check proved each routed netlist, spare flops included, equal to its synthesized netlist, and its constraint, LVS, routing and electrical checks passed with the spares' tie nets and open outputs.

Spare clusters
--------------

Each cluster holds 17 RVT cells and a tie-low cell that drives all 41 of their inputs (specification, section Spare cells).
Gates and tie cells are created at the end of global placement on free legal sites beside each target, fixed and set dont_touch, and the flop's site is held by a placement blockage until the clock tree is built, when the flop is placed there and made untouchable in turn (design review row 24).
The spare check reads the final databases:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare area, share of the level's own cells
     - worst reach
   * - ``nac_slice``
     - 16 (288 cells)
     - 33.83 um2, 1.96% of 1,727.7 um2
     - 21.50 um
   * - ``nac_top``
     - 44 (792 cells)
     - 93.02 um2, 1.79% of 5,210.7 um2
     - 22.78 um

Every spare is present, at the place recorded at its creation, fixed and dont_touch, with every input on its own cluster's tie net and no output loaded, and each of the nine bad inputs of ``make spare-check-bad`` fails on the part that it names.
The scripts that walk scan flops passed over the spare flops: the stage netlist writer, the equivalence job (``equivalence-routed`` proved the routed slice against the RTL, and ``equivalence-routed-nac_top`` the top's synthesized netlist against the RTL and its routed netlist against that), the chain trace and the scan flush through all 20 chains, and the floorplan and scan check on the final databases, which lists 272 gates and 16 flops in the slice and 748 gates and 44 flops at the top apart from the full-scan rule.
Each of these scripts still stops on a flop off a chain that is no spare (``netlist-bad``, ``equivalence-bad``, ``scan-shift-bad``, ``stitch-bad``, ``check-floorplan-bad``).

With the clusters in place the slice's global route, after the clock tree, reads an overflow of 3,253 against 2,134 at release 1.1, 1,119 more, in the band across the SRAM banks and the pin channels where six of the clusters stand (review row 28); detailed routing is clean.
The top's reads 145 (155 at release 1.1).

What the spares moved, and the fixes
------------------------------------

The first build with the clusters met timing but missed three of release 1.1's bounds in the targets check.

- SLVT rose from 3.00% to 4.94% of the cells. The slice's global route read -26.9 ps into a timer bank's write data (a delay cell driving a long wire at 393 ps of slew, where the channel's band cluster now stands), and repair at global route reached for SLVT, which no later step gave back. The routed repair now ends by swapping each SLVT cell to its LVT twin, same footprint, wherever the worst path through the cell keeps 30 ps at SS: 533 cells in the slice and 1,530 at the top went back, 22 and 87 stayed, and the share fell to 0.24%.
- Flat skew at SS read 79.2 ps (bound 63.1 ps, release 1.1's 58.1 ps and 5 ps) and insertion 469.2 ps (bound 465.0 ps). The earliest sinks were one slice's flops: its balance buffer, a BUFx2 with its wire, was a step of about 30 ps, so the tree stage left the pin 13 ps early rather than 17 ps late. The last balance buffer now takes the size of ``BUFx2`` to ``BUFx6f`` that comes nearest, which brought every slice pin within 4 ps at the tree's estimate, and skew to 67.3 ps.
- The latest sinks were then the arbiter's winner registers. The tree stage had judged their late buffer against the arrivals at the clock gate's output net, whose loads are the tree's buffers under the gate, so it saw them at 358 ps against 452 ps for the level's latest flop, while once routed they came out last. The stage now finds a gate's registers through the buffers below it (the late buffer then has no room and is not placed), and after routing the routed repair sizes each slice's balance buffer again on the extracted tree, since a pin came out up to 16 ps off its estimate. Flat skew at SS is 60.1 ps and insertion 457.0 ps.

.. list-table:: Flat clock figures, first spare build and release 1.2
   :header-rows: 1

   * - figure
     - first spare build
     - balance sizes only
     - release 1.2
   * - skew at SS, at FF
     - 79.2 ps, 48.1 ps
     - 67.3 ps, not read
     - 60.1 ps, 39.4 ps
   * - insertion at SS, late derate
     - 469.2 ps
     - not read
     - 457.0 ps
   * - slice pins after routing, against a target of 156.6 ps (nominal, SS)
     - not sized again
     - not sized again
     - 154.3, 163.6, 154.8 and 160.6 ps

The event path
--------------

At release 1.1 the top's global route read -57.3 ps on the winner register once the hold cells had been routed incrementally, because the outer slices' event FIFOs sit by their slices' ports and the select reaches FIFO 3's read multiplexers in the north strip above P2 and comes back (review row 27).
The third fix of that cause held the spine input registers of the outer slices' event FIFOs (154 flops of ``g_fifo[0]`` and ``g_fifo[3]``) in the spine by an inclusive region, so that the FIFO entries, which follow their input register, would come in after them, with the clock gates left free.
They did come in, and the spine could not hold them: the top's placement grew from 21,408 to 23,956 cells, the tree stage read -43.2 ps on the coalescing window's clock gates, and the global route read -765.8 ps on ``winner_event[61]`` with 40,994 cells, an SLVT share of 15.9% and an overflow of 4,156 (145 without the region), so the run was stopped there and the region dropped.
The top is routed as in release 1.1 and the path stays open, since its cause stands.

.. list-table:: ``winner_event``, worst path at SS
   :header-rows: 1

   * - figure
     - release 1.1
     - region (third fix)
     - release 1.2
   * - global route, after the hold cells' incremental route
     - -57.3 ps
     - -765.8 ps
     - +28.0 ps
   * - routed and extracted, the flow's report
     - +23.7 ps flat
     - not routed
     - +15.5 ps, also the flat worst path
   * - the top's sign-off, worst setup of any path
     - +44.0 ps
     - not routed
     - +32.3 ps

Release 1.2's path runs from ``g_fifo[0]`` count through the select to FIFO 3's read multiplexer at x = 423 um in the north strip and back to the winner register at x = 259 um, through nine repair buffers.
The top's global route met setup on that path but read -8.4 ps on a FIFO 3 entry, fed from the input register by the P3 port, and the slice's read -26.9 ps as above; both were routed, since every trial build came back met once routed, and both are met on the routed layouts.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record 016)
     - release 1.2
   * - hold cells, both levels (spares left out)
     - 2,414, 167.3 um2
     - 2,336, 164.4 um2, 1.4% of the cell area
   * - hold cells, slice and top
     - 492 and 446
     - 485 and 396
   * - cell area of both levels with the spares, flat utilization
     - 12,142.1 um2, 52.36%
     - 12,349.8 um2 (228.3 um2 of spares), 52.70%
   * - cells routed without spares, slice and top
     - 11,020 and 28,118
     - 10,999 and 28,073
   * - flat setup at SS and hold at FF, ``func``
     - +18.6 ps, +6.0 ps
     - +15.5 ps, +5.4 ps
   * - flat setup at SS and hold at FF, ``shift``
     - +4,518.6 ps, +6.0 ps
     - +4,544.3 ps, +5.4 ps
   * - sign-off setup and hold, slice
     - +57.5 ps, +4.5 ps
     - +45.0 ps, +5.0 ps
   * - sign-off setup and hold, top (slices by their views)
     - +44.0 ps, +5.7 ps
     - +32.3 ps, +3.0 ps
   * - insertion at SS, late derate
     - 455.0 ps
     - 457.0 ps
   * - skew at SS and FF
     - 58.1 ps, 40.2 ps
     - 60.1 ps, 39.4 ps
   * - SLVT share (spares left out)
     - 3.00%
     - 0.24%
   * - static drop through both levels, VDD and VSS
     - 2.15%, 1.81%
     - 2.355%, 1.792% (VDD over release 1.1's bound, below)
   * - power at TT on the workload, block
     - 213.8 mW
     - 213.4 mW
   * - leakage at TT, slice and top's own
     - 1.038 mW and 0.678 mW, 4.83 mW for the block
     - 1.036 mW and 0.662 mW, 4.81 mW for the block

Every bound of release 1.2 but one holds in ``make targets``: the hold cells' area under half of release 1.0's (389.05 um2), flat utilization at most 53.0% with the spares, flat setup at SS at least +5.2 ps and hold at FF met in both modes, insertion, skew, drop and SLVT within the specification and within release 1.1's figures and allowances, and the spare area and reach of each level.
The static drop on VDD through both levels, 2.355%, is inside the specification's 3% and each level's share (the slice 0.49% of its 1%, the top 1.86% of its 2%), but over release 1.1's 2.15% and its allowance of 0.05 points; it stays open in ``signoff/pending`` after the three attempts below.
Skew at SS keeps 3.0 ps to its bound and flat hold at FF 5.4 ps.

Static drop in the slice
------------------------

The slice's worst drop on VDD rose from 2.0 mV (0.29%) to 3.44 mV (0.49%), at ``clkbuf_0_clk`` (69.2, 99.1 um): the slice's root clock buffer and the clock buffer of way 3's timer bank came to stand side by side in the top row of pin channel 1, at the east end of its rows.
The channel's rows are fed by the M5 straps that cross them, and the strap at 71.7 um lies on the timer bank's pin edge, where its vias are taken out, so the rail there is fed from one side only, 3 um away, and two strong clock drivers share that stub.
At release 1.1 the same two buffers stood three rows apart.
Three attempts were made, each in a build of its own at 8 threads, and each missed another bound of the release:

.. list-table::
   :header-rows: 1

   * - attempt
     - slice drop on VDD
     - what it broke
   * - padding of 40 sites either side of every root-size and SRAM-size clock buffer (``BUFx12f``, ``BUFx8``) while the SRAMs' buffers are placed
     - 0.281% (2.145% with the top's)
     - the slice's tree came out 23 ps shallower with a wider spread, and two SRAMs that the schedule fed higher came out 13 ps before the earliest flop once routed: flat skew at SS 66.5 ps against 63.1 ps
   * - the same padding on the root and SRAM buffers alone, so that the tree's other buffers stay put
     - 0.433% at another channel end, a leaf buffer of a gated branch
     - insertion at SS 496.8 ps against 465.0 ps
   * - the padding of the first attempt, with the routed repair feeding an SRAM one level lower again where its routed clock comes before the earliest flop, and centring each slice's span of arrivals in the top's
     - 0.281%
     - flat skew at SS 74.6 ps and insertion 470.2 ps: the balance buffers' sizes could not move the slices far enough on the routed tree

The cause is the grid at the channels' ends, which a change of the straps would mend; that was not tried, because the slice's straps are laid out symmetric about its centre line for the top's vias, and a new strap pair there touches the top's grid and the channel's routing as well.
Release 1.2 keeps the flow of commit 62ac29a, which holds every other bound.
Power and leakage are estimates: the SRAMs' typical-only views carry most of both.

Rebuilding the final databases
------------------------------

The final databases are the start of later metal-only changes (review row 26), so a second build was made from an empty folder, by ``make signoff THREADS=8`` on a clean checkout of commit 9bc98d0, which changes no file of the flow since 62ac29a, and compared with the first:

.. list-table::
   :header-rows: 1

   * - file, both levels
     - second build against the first
   * - ``final/final.odb``
     - byte for byte the same
   * - ``final/final.def`` (sha256 ``1f19e8c38cfe`` slice, ``64253812e26f`` top)
     - byte for byte the same
   * - ``final/final.v``, ``final/final.spef``
     - byte for byte the same
   * - stage reports ``7_place``, ``8_cts``, ``9_groute``, ``11_eco``, ``12_final``
     - line for line the same
   * - ``final/final.gds``
     - the same geometry (KLayout's layout comparison); the files differ in the header's time stamp alone

A build at another thread count is another layout, so the integration notes give the thread count with the rule.

Clean-checkout sign-off
-----------------------

``make signoff`` on a clean checkout of commit 9bc98d0, with an empty home folder and 8 threads, took 47 minutes and ended::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of that run passed but two.
The targets check failed on the static drop bound above, as listed.
The scan flush's bad inputs stopped on ``nac_top_chain_cut``, whose trace passed: the case tied the first scan input of the top's netlist high, and with spares in place that is a spare flop's, on its tie net, so no chain was cut.
The case now ties the first scan input that is not on a spare tie net (commit 700ba01), and on the same build the trace and the flush fail on it as they must, while the flush through all 20 chains, the other bad inputs, the flush with a spare cluster added and the four-state run on the routed netlists (no control output unknown) passed; make had not reached those last two in the first run.
The views' read-back (every corner) and its bad inputs, the targets' bad inputs, the routed equivalence of both levels, the spare check and its bad inputs, and the floorplan and scan check on the final databases (272 gates and 16 flops of spares in the slice, 748 and 44 at the top, none on a chain) passed.
``signoff run --release`` then ran whole on each level of that build, with commit 700ba01 checked out, and passed::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not judged
---------------------

- The slice's global-route overflow is higher with the clusters in place and stays pending.
- The sign-off's DRC reads a sample of windows, as at release 1.1; no run at further seeds was made for this release.
- The event path's cause stands, and the path's margin moves by tens of ps from one build to the next.
