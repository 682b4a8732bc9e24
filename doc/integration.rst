Integration notes
=================

``nac_top`` is delivered as a hard block of 551.448 x 110.16 um with its four slices placed inside it.
The chip places it between the ingress parser (south) and the forwarding lookup (north), in R0.
Its ports and registers are described in the interface document, and its floorplan, clocking and power plan in the specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``nac_top.gds``, ``nac_top_merged.gds``
     - the block with the slices' layout merged in (the same file under both names); the SRAMs are black boxes
   * - ``nac_top.v``, ``nac_top.def``, ``nac_top.spef``, ``nac_top.sdc``
     - the top level's routed netlist, layout, extracted parasitics and constraints, with each slice as an instance of ``nac_slice``
   * - ``nac_top.lef``, ``nac_top_ss.lib``, ``nac_top_tt.lib``, ``nac_top_ff.lib``
     - the block's abstract and its timing views at SS, TT and FF, each corner written in a session of its own with the slices' views of that corner.
       The abstract's supply pins are the M9 straps alone.
       The clock-to-output arcs of the timing views leave out the block's on-chip variation derates, so the chip derates them as it does any cell's arcs, while the setup and hold checks already hold the block's derated paths.
   * - ``nac_slice.gds``, ``.v``, ``.def``, ``.spef``, ``.sdc``
     - the slice, as placed four times
   * - ``nac_slice.lef``, ``nac_slice_ss.lib``, ``nac_slice_tt.lib``, ``nac_slice_ff.lib``
     - the slice's abstract and its timing views at SS, TT and FF, each corner written in a session of its own

Flat timing reads ``nac_top.v`` with ``nac_slice.v`` linked into it, ``nac_top.spef`` for the top's nets and ``nac_slice.spef`` once for each slice instance by its path.

Layers and pins
---------------

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, over its whole area, so the chip routes nothing across it.
Every signal pin is on M5, on the north or south edge, clear of the M5 strap pairs of the top's rows.
The descriptor ports lie along their slices on the south edge, and the verdict, AHB and interrupt ports in the central third of the north edge, with the clock and reset pins at its centre.
Every pin of releases 2.0 and 2.1 stands where release 1.3 had it, on the same layer and at the same size, so the chip's wiring to the block is unchanged; the floorplan places each pin from a table of release 1.3's layout (``flow/nac_top/pin_places.txt``), and the floorplan check fails on a pin that is off it.

Clocks
------

The core clock enters at ``clk_core`` and the fabric clock at ``clk_fabric``, both at the middle of the north edge.
From release 2.0 the core clock runs at 1.1 GHz (0.909 ns at SS); the fabric clock stays at 400 MHz and scan shift at 100 MHz.
The port budgets (400 ps in and 500 ps out on the core clock, 1.0 ns in and 1.1 ns out on the fabric clock) are the neighbours' own delays and did not change with the period, so the block keeps 479 ps from a descriptor pin to its first register and 379 ps from a verdict register's clock to its pin.
They count from the mean clock arrival at the port registers, so the chip balances its clock tree to these arrivals, taken from the sign-off of run record 024:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, mean arrival at the port registers
     - 401 ps
     - 297 ps
     - 239 ps
   * - ``fabric_clk``, mean arrival at the port registers
     - 135 ps
     - 96 ps
     - 75 ps

The latest core clock pin is reached 424 ps after ``clk_core`` at SS without derates (445 ps with the 5% late derate), and the spread over every core flop and SRAM clock pin of both levels is 46 ps at SS and 31 ps at FF (run record 024).
The slice budgets below give each slice's clock latency at every corner.
In mode ``shift`` both clocks run at 10 ns through the same ports.

Power
-----

The supplies are ``VDD`` and ``VSS``, on M9 straps 2 um wide at a pitch of 6 um: VDD straps centred at x = 4 + 6k um and VSS straps at x = 7 + 6k um.
The block is fed from the chip's bumps, 50 um apart on each rail, each bump joining the M9 straps of its rail under a 16 um pad.
Its drop figures assume bump rows on the block's horizontal centre line (y = 55.08 um) and 50 um above and below it, VDD bumps at x = 25 + 50k um and VSS bumps at x = 50 + 50k um.
With that plan the static drop is 2.04% on VDD and 1.60% on VSS in the top's grid, against its share of 2.2%, and 2.29% and 1.87% with a slice's own drop (0.25% and 0.27% of its 0.8%) added, against 3% (run record 023).
These figures take the SRAMs at 3.3, 2.2 and 5.5 mW (session way, timer bank or profile copy, queue), their power at 1.1 GHz, and the logic at the activity of the testbench's sustained workload at TT and 0.909 ns, 234 mW in all with 4.8 mW of leakage, and are estimates.

Resets and test
---------------

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously, and each needs the minimum length given in the specification (section Resets).
``rst_core_n`` is released synchronously inside the block.
``rst_fabric_n`` is shared with the AHB-Lite master and must be released after a fabric clock edge, as the bus protocol requires, because the slave takes address phases from the next edge on (its input delay is 0 against the mean fabric clock arrival at the port registers).
In mode ``shift``, ``scan_en`` and ``test_mode`` are held at 1; in mode ``func`` both are 0.
The 20 scan chains are flushed through the routed netlists by the project's own shift simulation.
Chains 0 to 15 each begin with a segment of top-level core flops and go on through one chain of a slice, so a chain's length, and whether its output is inverted from its input, is that of the whole path.
A pattern set written for the slice alone must therefore be padded through the segment ahead of it (its length in flops of leading bits, with the segment's inversion), or the patterns generated flat for the block.
The table below is written from the chain trace of the routed netlists.

.. include:: generated/scan_chains.rst

Slice budgets
-------------

The tables below are generated from the routed databases of both levels.
They give each slice's position, its clock latency at every corner, and for each interface group of the slice the delay in the slice's constraints, the share that it leaves to the top, and the worst flat slack through the group at each position, so that one set of slice budgets is shown valid in both orientations.

.. include:: generated/slice_budgets.rst

SRAM views
----------

The SRAMs (``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram_256x128``) have typical timing views only and no layout.
The block's constraints derate them by 10%, so every slack that passes through them is an estimate, and the chip must replace them with the real memories' views and layout.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare clusters for later changes of function in the metal layers alone (the specification, section Spare cells).
A slice holds 18 clusters and the top 44, each of 17 RVT cells and a tie-low cell whose net drives every input of the cluster, and every output unconnected.
Every spare name starts with ``spare_``, and every spare is fixed and set dont_touch.
The spare flop of a cluster is on no clock and no scan chain, so a change that uses it must join its clock pin to a leaf of the level's tree and judge the skew and hold that this brings.

A metal-only change may alter the wires and vias of M1 to M5 in a slice and of M1 to M7 at the top, and must leave the top's M8 and M9 mesh, every cell's place and every fill cell as they are.
It reconnects spares by their pins, since the spares' own places are fixed.
Its start is each level's final database, ``build/LEVEL/final/final.odb``, written after the stage that takes out surplus hold cells and repairs the routed layout, and after fill.
That database is rebuilt exactly from the release commit by ``make final`` on a clean checkout with ``THREADS=8``: the router's results repeat only at a fixed thread count, and a build at another count is another layout.
The sign-off of a later change compares its base layers, fill included, against that rebuilt database.
Release 2.1.1's final DEFs, written by that rebuild of its layout commit b882581, have these SHA-256 digests, and a later change must stop unless its base has them (the slice's is release 2.1's, whose slice did not change):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/nac_slice/final/final.def``
     - ``f7464b774f9e0006cd4c822983fa46068bf636e7d209243a568e476dd8d616fe``
   * - ``build/nac_top/final/final.def``
     - ``f4d3b134e6c802c7d1faa80892dc89ab80ef0d069198199881291fd54361b0bf``

The table below lists every spare of both levels with its place and tie net, written by the spare check from the final databases of the run that it names.

.. include:: generated/spare_cells.rst

Metal-only changes of earlier releases
--------------------------------------

Release 1.3 made the LLDP punt of policy row 2 in the slice's metal layers, on release 1.2's layout, from 13 spare gates of two clusters (run record 018).
Release 2.0 is a new layout of every layer that carries the change in its RTL, so its spares are all free again.
Release 2.1 is again a new layout of every layer, with the RTL of release 2.0 and a new slice floorplan.
Release 2.1.1 changes the top's RTL in the AHB-Lite slave and lays the top out again, with release 2.1's slice unchanged to its final DEF, so the next metal-only change starts from release 2.1.1's final databases.
The scripts of release 1.3's change (``flow/eco/``, ``scripts/eco/``) stay in the tree outside the build and CI; they run with the make rules of commit 39d9829, on release 1.2's layout.
