Congestion of release 2.0 by region
===================================

This record reads the global route of release 2.0 (commit 4e0b530, the working build whose final DEFs have the digests of the integration notes) at both levels, before any change for release 2.1.
Every figure is from the global route after the clock tree and before the repair's incremental route (``build/LEVEL/reports/congestion.rpt`` of stage ``9_groute``), with the router settings of release 2.0 (layer adjustment 0.25, 200 congestion iterations).
The counts across the SRAM columns come from ``scripts/cut_lines.py`` on the stage's DEF, which holds the placement after the tree and the repair.

Slice
-----

The slice overflows 3,622 times (M2 1,823, M3 81, M4 1,651, M5 67), and 3,622 is also the sum of the congestion report's entries, so every overflow has a place.
Summed by region:

.. list-table:: Overflow of the slice by region, release 2.0
   :header-rows: 1

   * - region
     - horizontal
     - vertical
   * - band between bank 1's ways (column 3, x 42.1 to 58.8 um)
     - 1,044
     - 0
   * - band between bank 1's timer banks (column 4, x 71.9 to 80.2 um)
     - 494
     - 0
   * - strips above and below bank 1's ways
     - 653
     - 0
   * - strips above and below bank 1's timer banks
     - 668
     - 0
   * - band and strips of bank 0's timer banks (column 2)
     - 391
     - 1
   * - pin channel 1 (x 58.8 to 71.9 um)
     - 190
     - 145
   * - pin channel 0, the gap between the banks, over the SRAMs
     - 34
     - 2
   * - logic region
     - 0
     - 0

Nearly all of it is horizontal and lies in the bands and strips of the three columns east of pin channel 0, which are the only places where a net can cross an SRAM column on M2 or M4.
The logic region, which holds more than half of the cells, does not overflow.

A net must cross a column when it has a terminal on each side of it.
Each two-high column leaves 16.44 um of free height (a 12.0 um band and strips of 2.16 and 2.28 um), which holds 531 horizontal tracks after the adjustment (six free M2 tracks a row and one M4 track every 0.048 um, less 25%):

.. list-table:: Nets that must cross each SRAM column, release 2.0 after the tree
   :header-rows: 1

   * - column
     - SRAMs
     - x (um)
     - tracks
     - nets
     - share
   * - 1
     - ways 0 and 1 (MY)
     - 0.0 to 16.7
     - 531
     - 0
     - 0%
   * - 2
     - timer banks 0 and 1 (R0)
     - 29.8 to 38.1
     - 531
     - 464
     - 87%
   * - 3
     - ways 2 and 3 (MY)
     - 42.1 to 58.8
     - 531
     - 424
     - 80%
   * - 4
     - timer banks 2 and 3 (R0)
     - 71.9 to 80.2
     - 531
     - 518
     - 98%

By the regions of their ends, column 4 carries 234 nets from pin channel 1 to the logic region, 166 from pin channel 0 to the logic region, 84 from cells placed in column 3's band, and 34 others.
Column 2 carries 166 nets from pin channel 0 to the logic region, 122 from pin channel 0 to pin channel 1, 92 from pin channel 0 to cells in the bands of columns 3 and 4, and 84 others.
So bank 0's channel alone fills 87% of the first column it crosses, and every one of its nets to the logic region crosses all three columns east of it, where bank 1's own traffic joins them.
567 cells stand in the bands of columns 3 and 4 (77 um2), and their pins take M2 tracks in the same bands.

The traffic of one bank is larger than its logic needs.
Its ways read about 223 inputs (the staged session and timer words, the lookup key, the tick, and each memory's address, enables and controls) and give about 87 outputs (hit, state, profile, install and sweep flags, and the pair's word), about 310 nets, against 464 measured across column 2: repair buffers split nets on the way, and cells that the placer puts in the bands draw further nets across.
Widening a channel, the band or the logic region moves none of these nets off a column (design review row 38), so a candidate must change which logic stands on which side of a column.

The slice's congestion after the tree is ``doc/images/nac_slice_congestion_release_2_0.png`` (release 2.0's build, drawn by ``make pictures-nac_slice``): the dark rows are the bands and strips of columns 2 to 4.

Top level
---------

The top overflows 117 times after the tree (M2 35, M4 61, M6 21), all horizontal, and 915 times after the repair's incremental route.
No earlier record read the top's figure at release 2.0; it is now listed in ``signoff/pending`` as ``top_global_route_overflow``.

.. list-table:: Overflow of the top after the tree by place, release 2.0
   :header-rows: 1

   * - place
     - overflow
   * - north strip over slice 1, x 200 to 222 um
     - 45
   * - north strip over slice 2, x 320 to 360 um
     - 65
   * - north strip elsewhere
     - 2
   * - south strip
     - 5

The north strip is 5.4 um high, and over a slice only M6 is left for horizontal wires, because the slice takes M1 to M5.
At x 180 to 230 um the strip holds 934 cells (113.8 um2 in 270 um2): 327 slew-repair buffers, 100 rebuffers, 44 hold cells, and the spine's AHB, command and profile-access registers, which the placer put there, next to the spine.
At x 300 to 370 um it holds 932 cells (161.3 um2 in 378 um2): 195 flops of the event FIFOs' entries, 64 verdict registers, 263 slew-repair buffers, 72 rebuffers and 61 hold cells.
The spine's own logic and its repair buffers spill out of the spine into the strip over the inner slices, so the strip carries their horizontal wires beside the clock trunk and the verdict paths, on M2 and M4 alone.
After the repair's incremental route the same places overflow more (537 of the 915 in the north strip, 155 in the south strip, and 212 over the slices).

What follows
------------

Run record 022 screens the candidates for both levels by these counts and judges them at global route after the tree.
