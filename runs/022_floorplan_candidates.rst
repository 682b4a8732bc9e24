Floorplan candidates of release 2.1
===================================

Record 021 put the slice's overflow down to the nets that must cross the SRAM columns east of bank 0's pin channel, and the top's down to the spine's logic and its repair buffers spread into the north strip over the inner slices.
Each candidate below changes which logic stands on which side of a column or in the strip, and was judged at global route after the tree with release 2.0's tree, repair and router settings (layer adjustment 0.25, 200 congestion iterations), at 8 threads.
Setup is the worst slack at SS and hold the worst at FF after the repair at global route, and the cell area includes taps, spares, and at the top the four slices' cells.

Slice
-----

Candidate 1 turns the floorplan around the ways, which carry most of the SRAM traffic.
From west to east it places timer banks 0 and 1 (MY), the one pin channel of 12 um, timer banks 2 and 3 (R0), ways 0 and 1 (MY), the logic region of 28.8 um, ways 2 and 3 (R0) and a strip of 5 um along the east edge.
Only the timer logic (the cells within twelve gates of the timer banks' read data that are not also within reach of the ways' read data, 512 cells) is held in the pin channel; the ways' logic is placed in the logic region that their pins face.
The reset pin and the ready pin both lie over the logic region, so their regions stand in its edge rows, outside the pin channel, and the SRAMs' clock buffers stand at the ways' pin edges, away from both.

Before placement, the count of ``scripts/cut_lines.py`` on the floorplan's DEF, with each grouped cell at the middle of its region and every other cell in the middle of the logic region, screened the candidate against release 2.0:

.. list-table:: Nets that must cross each SRAM column, counted on the floorplan before placement (531 tracks a column)
   :header-rows: 1

   * - column
     - release 2.0
     - candidate 1
   * - 1
     - 0 (ways 0 and 1)
     - 0 (timer banks 0 and 1)
   * - 2
     - 432, 81% (timer banks 0 and 1)
     - 219, 41% (timer banks 2 and 3)
   * - 3
     - 450, 85% (ways 2 and 3)
     - 239, 45% (ways 0 and 1)
   * - 4
     - 698, 131% (timer banks 2 and 3)
     - 231, 44% (ways 2 and 3)

After the tree the placed candidate needs 216, 232 and 207 nets across columns 2 to 4 (41%, 44% and 39%), against release 2.0's 464, 424 and 518.

.. list-table:: The slice at global route after the tree
   :header-rows: 1

   * - build
     - overflow
     - tightest spot
     - setup (ps)
     - hold (ps)
     - cell area (um2)
   * - release 2.0 (record 020)
     - 3,622
     - 136% at (55.9, 0.0) um, 7.3% of the die over 100%
     - +8.3
     - -1.5
     - 1,795.2
   * - candidate 1
     - 0
     - 103% at (47.9, 52.4) um, 0.1% of the die over 100%
     - +23.1
     - +11.9
     - 1,730.2

Candidate 1 meets every gate at global route: no overflow, setup met with margin, and 65 um2 less cell area than release 2.0, where about 6 um2 of room was all that the block had (design review row 42).
Its worst path at global route is the policy's decision from the lookup's port register (+23.1 ps, thirteen cells of logic), and the SRAM write data into way 2 follows at +25.2 ps.
It was routed in detail, so no second or third candidate was tried at this level.

Top level
---------

The top's candidates were judged with the routed slice of candidate 1; with release 2.0's top flow that build overflows 219 times after the tree (181 in the north strip, 32 in the south strip).

.. list-table:: The top at global route after the tree
   :header-rows: 1

   * - build
     - overflow
     - tightest spot
     - setup (ps)
     - hold (ps)
     - top's own cell area (um2)
   * - release 2.0 (record 020)
     - 117
     - 105% at (216.6, 107.2) um
     - +2.9
     - +8.0
     - 5,522.0
   * - release 2.0's top flow with the new slice
     - 219
     - 104% at (339.7, 107.2) um
     - -15.4
     - +7.8
     - 5,453.6
   * - T1: soft placement blockage over the north strip beyond the inner channels
     - 29
     - 102% at (173.3, 13.7) um
     - -61.6
     - +5.7
     - 5,389.0
   * - T2: T1 with the south strip blocked alike
     - 6
     - 93%
     - +80.3
     - +8.4
     - 5,254.5
   * - T3: T2 with the verdict registers' region one channel wider at each end
     - 0
     - 93% at (236.0, 85.5) um
     - +79.1
     - +5.2
     - 5,256.5

T1 cleared the north strip (2 overflows left there) but the spine's logic moved into the south strip over the inner slices, which then overflowed 27 times under slice 1's descriptor pins, and the event path's window check lost 46 ps at global route (-60.0 ps into ``u_window.valid[8]``).
T2 blocks both strips over the slices; global placement then keeps the spine's logic in the spine and its channels, and the top's own cell area at global route comes out 134.5 um2 under T1's.
The 6 overflows left by T2 all stood at the two ends of the verdict registers' region (x 234.3 to 235.4 and 315.2 to 316.4 um): the region spanned only the verdict pins, and the 66 registers of slices 0 and 1 (and of slices 2 and 3) have their pins within 7 um at either end of the spine.
T3 widens that region by one channel (10.6 um) at each end, so the registers spread over the north strip of the inner channel, and the top routes with no overflow after the tree.

Both chosen floorplans are in the flow (commit 34b4b40), and the specification's floorplan section describes them.
Routed in detail at 8 threads, neither level has a router violation; run record 023 reads the routed build against the targets of release 2.1.
