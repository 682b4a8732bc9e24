Slice congestion at global route
================================

The first placements of ``nac_slice`` (RTL of commit 6978a15) met timing but overflowed at global route.

.. list-table::
   :header-rows: 1

   * - run
     - slice core
     - WNS at placement
     - WNS at global route
     - overflow
   * - planned height
     - about 104 x 102 um
     - not read
     - not read
     - about 10,000
   * - taller slice, routing band between the SRAMs of each column
     - 82.3 x 129.6 um
     - +58.3 ps
     - -17.7 ps
     - 410
   * - per-way module (commit b2cb621)
     - 82.3 x 129.6 um
     - +100.3 ps
     - +41.1 ps
     - 25

The SRAMs block M1 to M4 and M5 runs vertically, so every net between a bank's pin channel and the logic east of the banks squeezes through the bands above, between and below the banks.
The plan allows about 60 nets a bank; the placed design had about 900 crossing bank 1.
Three causes were read from the placed design: each way's sweep write-back word (192 nets a bank) left the channel for a shared write-data mux in the scheduler, and the shared 96-bit write-data bus came back into both channels; the command unit's slot read and install compare read all four ways' raw data; and the held maintenance word for forwarding was sent to every way.

The fix was in the RTL: every per-way function moved into one module per way behind its SRAMs, with its own write-data mux, compares, sweep words and slot-read select, so only flags, a 53-bit word and the hit state and profile leave a channel.
Nets between channel cells and the rest fell from 750 and 813 to 497 and 545 (banks 0 and 1), and wirelength from 226.8k to 192.7k um.

The 25 overflows left sit in bank 1's pin channel and the horizontal bands around it.
They come from nets entering the banks: the 52-bit compare key arrives about twice per bank and the staged words 1.5 to 2 times, because buffering outside the regions duplicates them, and the ``scan_en`` tree adds 21 nets into bank 1.
The slice was made taller than planned to reach this point, which leaves the top's outline at about 3:1 instead of 5:1.
