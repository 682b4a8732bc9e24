New clock and RTL fixes (release 2.0)
=====================================

Release 2.0 runs the core clock at 0.909 ns in mode ``func``.
The first build at the new clock (commit 18a7b89: the locked limits and bench of release 2.0, the LLDP comparison in the RTL, both constraint files at 0.909 ns with the descriptor and verdict delays in absolute time, and release 1.3's flow) was read before any other change, at 8 threads.
Every stage report now ends in a table of the worst setup path of each unit at SS with its cause (logic depth, wire, SRAM access, port budget, clock-gate enable); the build before that change was read by ``scripts/unit_slack.tcl``, whose global-route table comes from a fresh global route of the stage's database and is left out below.

Before the changes
------------------

.. list-table:: Worst setup slack at SS (ps), hold at FF, build of commit 18a7b89
   :header-rows: 1

   * - level
     - placed
     - after the tree
     - global route
     - routed
     - routed hold
     - overflow
   * - ``nac_slice``
     - +47.3
     - +17.4
     - -4.7
     - +28.1
     - +6.1
     - 2,920
   * - ``nac_top``
     - +45.7
     - +26.0
     - -14.4
     - +16.4
     - +5.5
     -

After the tree the top's worst units were the coalescing window, whose 16 clock-gate enables were its endpoints (+26.0 ps), and the queue's head gate (+39.2 ps), both from ``winner_event``.
The slice's worst after the tree were the SRAMs' write data (+17.4 ps) and the deadline compare into ``sweep_pending`` (+27.9 ps), each a logic or SRAM path inside its stage, which the routed repair closed (+28.1 ps routed).
On the routed slice, ``desc_ready`` kept +39.6 ps on its own budget, from ``u_reset_sync.second_stage`` through two buffers of the reset tree (10 and 14 loads) and a NOR2 to the port buffer, so the high-fanout reset net lay on the port's path.

Flat through both levels at SS (``make targets``' flat check), the routed build failed setup on the raw reset, not on a register path::

    u_slice3/u_reset_sync.second_stage$_DFF_PN0_/RESETN  929.02  974.67  -45.64 (VIOLATED)
    u_slice0/u_reset_sync.second_stage$_DFF_PN0_/RESETN  929.02  956.85  -27.83 (VIOLATED)

The reset's bound is one core period from the chip's launch at the mean clock arrival, so that every synchronizer of both levels takes a release on the same edge; at 0.909 ns the 160 to 220 ps that a slice's reset took from its pin to its synchronizer in the middle of the slice no longer fit.
The other paths that the plan names read, flat: ``desc<N>_ready`` +50.0 ps, the verdict ports +12.0 ps, the window +30.8 ps, the winner register +16.4 ps and the queue +43.0 ps.

Changes
-------

Each change was written into the specification first.

- ``desc_ready`` is driven from the ready register and a synchronizer of the core reset of its own, and the ready register stands in a small region at the end of the bottom row nearest the pin (it had been placed 69 um from it).
- The arbiter registers its decision a cycle before the winner is loaded, and a FIFO whose only event is in flight does not request again (design review row 37).
  The event path's own bench (``nac_event_tb``: lone events from each slice, two from one slice one to four slots apart, one each from two slices) passes, and with the discount removed in a copy of the RTL both of its runs fail at the first event (``lone event of slice 0: STATUS 00000202, expected 1 entries``); the FIFO's underflow assertion and two new assertions of the arbiter fire first when assertions are on.
- The window keeps ``COALESCE_ENTRIES`` entries in a ring of 17 slots and writes every checked key into the free one, so its slots' clock gates are enabled by registers only; later the queue's memory enable, its head register's gate and the free slot's head flag took the same rule, because with the window's gates off the list those were the next endpoints of the check.
- Both reset synchronizers of a slice stand in a region by its reset pin, and the raw reset's flat recovery at slice 3 went from -90.8 ps (with the port synchronizer first placed by the ready pin, which lengthened the slice's reset net) to +62.1 ps in that build.
- The 132 verdict registers stand in the north strip under the verdict pins; the outer slices' registers had been placed in the channels by their slices, up to 125 um from their pins (flat -18.6 ps on ``verdict3_data[18]`` before, +92.0 ps after).
- Every pin is placed from a table of release 1.3's final layout (the specification keeps release 1.3's pin places): the pin placer moved 297 of the slice's 327 pins and 506 of the top's 661 on the new netlist, although the ports are the same.
  The table was written from release 1.3's final DEFs, rebuilt from commit 39d9829 at 8 threads with the digests that run record 017 gives, and the floorplan check holds every pin to it.

Release 2.0's RTL is frozen at commit 4d28f1b, the last of these changes; the benches added after it (the event path's, the descriptor ports' at a reset and the port owners') test that RTL unchanged, and a later RTL change needs a reason from a report, a review or a failing test (specification, section RTL freeze).
No stage of the verdict path or of the slice was added: the locked bench measures 9 and 10 cycles as before, and throughput is 2,000 descriptors per 1,000 cycles.

After the changes
-----------------

.. list-table:: The same figures after the changes, build of commit 0f79da0 at 8 threads
   :header-rows: 1

   * - level
     - placed
     - after the tree
     - global route
     - routed
     - routed hold
     - overflow
   * - ``nac_slice``
     - +45.7
     - +21.4
     - -11.4
     - +29.6
     - +6.3
     - 2,814
   * - ``nac_top``
     - +44.4
     - +72.3
     - -23.7
     - +4.7
     - +8.0
     -

.. list-table:: Flat through both levels, routed, at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - path
     - before
     - after
   * - setup, worst, ``func``
     - -45.6 (reset recovery, slice 3)
     - +4.7 (a top FIFO entry's synchronous reset)
   * - hold, worst, ``func``
     - not read
     - +6.3
   * - raw reset to the slices' synchronizers
     - -45.6
     - +26.2
   * - ``desc<N>_ready``
     - +50.0
     - +76.2
   * - verdict ports
     - +12.0
     - +92.0
   * - coalescing window
     - +30.8
     - +17.2
   * - winner register
     - +16.4
     - +12.7
   * - queue
     - +43.0
     - +15.2

Insertion at SS with the late derate is 439.4 ps and skew 63.6 ps at SS and 37.7 ps at FF over every core flop and SRAM clock pin of both levels, and flat setup and hold pass in ``shift`` at both corners.
The top's worst paths after the changes are all in the event path and in the distribution of its own synchronized reset, within 5 to 20 ps of each other: a FIFO entry's reset from ``u_core_reset_sync`` through 20 cells (+4.7 ps), the winner from a FIFO's read pointer (+12.7 ps), the queue's valid flag and the window's valid flags from the check (+15.2 and +17.2 ps).
The window's check now spends its period in the 17 compares and the insert decision, with no clock-gate enable among its endpoints, and after the tree no window endpoint is within 45 ps of met.

The area left is small: flat utilization is 52.96% against 53.0% (about 24 um2 of room), 0.26 points above release 1.2's, from the window's 17th slot, the port synchronizers and the repair at the new clock; hold cells are 116.2 um2 over both levels and SLVT cells 0.68%.

The first try of the slice with both synchronizers in a region by the reset pin made that region overlap pin channel 1, and its detailed route ended with 1,226 violations in the band between bank 1's SRAMs (global-route overflow 5,104); the region was then cut so that it overlaps no other region, and the next build routed clean.
Figures rest on the SRAMs' typical-only views and are estimates.
