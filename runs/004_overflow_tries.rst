Overflow at global route, second round
======================================

This round read the congestion of both levels from commit 6584237 (16 coalescing entries) and tried a fix for each cause found.
Each try is one change on the committed flow; WNS is at SS in mode ``func``.
Alongside the overflow count the router's fill estimate of the tightest spot is given ("of what detailed routing can fill"), because lowering the router's capacity derating from 0.25 to 0.15 gave 0 overflows with a fill estimate of 112%, so the count alone can be zeroed by a setting without any real fix.
That setting was not kept.

Slice
-----

The SRAMs block M1 to M4, so channel traffic leaves only through three horizontal strips: the band between a column's SRAMs (12 um), 7.7 um at the top and 4.3 um at the bottom.
Each 10 um pin channel is close to full over its whole middle height: about 340 to 360 nets cross the top edge of the lower SRAMs, against about 360 usable tracks.
At that line about 150 are logic nets inside the channel, 110 to 117 come from the entry buffers (signals that both levels of the bank read, which cross once whatever is done) and about 60 are SRAM read data.
The band in bank 1 held 926 placed cells, and 277 nets crossed it horizontally at x = 76 um, a third of them between cells in the band.
59 to 60 sources per channel enter in both polarities.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - overflow
     - WNS placement (ps)
     - WNS global route (ps)
     - fill estimate
   * - 0
     - committed flow, rerun; it repeats exactly
     - 42
     - +81.7
     - +25.2
     - 103%
   * - 1
     - soft blockage over the band at 10% density
     - 71
     - +44.4
     - +5.4
     - 107%
   * - 2
     - one entry buffer per source and an inverter inside the channel
     - 63
     - +67.5
     - +7.3
     - 107%
   * - 3
     - try 2 with one region per SRAM level
     - 1,174
     - +65.9
     - -79.3
     - 121%
   * - 4
     - try 3 with entry buffers per channel
     - 3,022
     - +64.7
     - -28.5
     - 127%

In try 1 the band dropped to 328 cells, but they moved into the 4.3 um bottom strip (163 to 280 cells), which overflowed; a hard blockage failed detailed placement on the fixed taps (DPL-0033).
Try 2 merged 59 and 60 nets and cut total demand by 6%, band crossings from 317 to 269, but the channel's vertical crossings did not change and the overflow moved there.
In tries 3 and 4 most shared nets have one load per SRAM level, so splitting the regions multiplied the nets instead.
All four were reverted.
The limit is the vertical room in the pin channels: a wider channel with the east logic strip kept at its width, fewer cells in the channels, or more vertical layers there (M6 is not allowed in the slice) remain to be tried.

Top level
---------

The 57 overflows sat in the 5.4 um strip above the slices (y 112 to 117.7 um), over P1 (x 119 to 208 um).
Of the 683 nets running horizontally there, 613 were the spine's own logic nets, the rest mainly ``verdict0``, ``verdict1`` and AHB.
The verdict pins of slice 0 (x 171 to 195 um) sat above P1 and drew the verdict registers and AHB logic there.
The pins are now kept over the spine, still inside the central third (commit 86e6f27).

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS placement (ps)
     - WNS global route (ps)
     - fill estimate
   * - before
     - 57 (M4 39, M2 14, M6 4)
     - +83.5
     - +13.2
     - 116%
   * - after
     - 48 (M4 37, M2 6, M6 5)
     - +58.5
     - +26.9
     - 102%

The 48 left sit at every second M5 strap pair in the north strip (x = 163.0 um and every 10.8 um after), which looks like the grid's via stacks blocking M4 and M2; that has not been checked.

Rerun with 8 coalescing entries
-------------------------------

After the window was set to 8 entries (commit 888fca7) the top was placed and routed globally again on the same flow: 20,662 cells, utilization 0.521, WNS +112.5 ps at placement and +73.8 ps at global route, worst hold -9.1 ps with ideal clocks, SLVT 5.5%, and 77 overflows (M2 22, M4 47, M6 8) with a fill estimate of 101% and 0.0% of the die above 100%.
The count rose from 48 although the fill estimate fell from 102% to 101%, which fits the placement noise seen in the slice; the cause has not been read.

A wider pin channel in the slice (12 um, with the east logic strip kept) was also tried: the slice's tightest spot stayed in bank 1's channel at 103% and its WNS at global route fell to -22.3 ps, while the top's utilization fell to 0.504, under the 53% target's tolerance, because the spine cannot shrink below the 53.4 um its SRAMs need.
It was reverted.
