Outline and channel entry buffers
=================================

Record 002 left the slice at 82.3 x 129.6 um, which made the top 425 x 139 um, about 3:1 against the specification's 5:1.
This run (commit 6584237) brought the slice back towards the planned height and attacked the nets entering the banks.

In the placed slice 421 nets entered bank 1's pin channel from only 255 sources, and about 280 of them were driven by buffers that timing repair had added outside the channel (``rebuffer*`` and ``load_slew*`` cells), each source split and brought in two to nine times; ``scan_en`` entered 21 times.
Before the first placement, each net from outside a channel with two or more loads in it now reaches them through one buffer placed in the channel's group and kept from later repair.
Nets entering the channels fell from 383 and 421 to 318 and 321, ``scan_en`` enters once per bank, and wirelength fell from 192.7k to 183.1k um.
About 61 sources per bank still enter twice, apparently as both polarities of one signal.

.. list-table::
   :header-rows: 1

   * - slice height
     - band between a column's SRAMs
     - overflow
   * - 129.6 um
     - 10.8 um
     - 32
   * - 110.16 um
     - 10.8 um
     - 228
   * - 108 um
     - 10.8 um
     - 42 (kept)
   * - 108 um
     - 4.32 um
     - 639
   * - 103 um
     - 10.8 um
     - 106
   * - 103 um
     - 4.32 um
     - 550

The two SRAM banks are 96 um tall with their band, so a slice below about 98 um cannot hold them, and the 5:1 outline that would need is out of reach with this floorplan; 4.3:1 is the nearest reached.
Results move by an order of magnitude between nearby heights, so the 42 at 108 um is partly placement noise.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - cells
     - 9,805
     - 9,880
     - 23,687
     - 22,276
   * - utilization
     - 0.546
     - 0.548
     - 0.524
     - 0.522
   * - core (um)
     - 82.3 x 129.6
     - 98.7 x 108.0
     - 425 x 139
     - 504.4 x 117.7
   * - WNS at placement (ps)
     - +100.3
     - +81.7
     - +62.7
     - +83.5
   * - WNS at global route (ps)
     - +41.1
     - +25.2
     - +13.9
     - +13.2
   * - overflow
     - 25
     - 42
     - 21
     - 57
   * - SLVT share
     - 7.5%
     - 4.3%
     - 8.1%
     - 5.3%

Mode ``shift`` at placement, read once with ideal clocks: setup slack +4,214 ps in the slice and +4,660 ps at the top, hold -9.0 and -11.8 ps.
The top's 57 overflows sit near the north edge of P1 and the channel between P1 and the spine, on M4 and M2; their cause has not been read.

The same run synthesized the top level at three window sizes, slices black-boxed: 16,018 cells at 8 entries, 16,521 at 12 and 16,959 at 16, against the estimate of 16,000.
