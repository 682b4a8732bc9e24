Hold census and recovery
========================

Release 1.0 closed hold with 9,261 hold buffers, 778.1 um2 of its 12,703.2 um2 of cells (6.1%), all ``BUFx2`` and ``BUFx4`` in RVT.
They held the flat utilization at 53.3% in an outline frozen at 53%.
This record takes the census of those buffers, the changes that answer each class, and the trial builds that decided them.
The RTL, the outline, the pin places, the scan ports and the bench are those of release 1.0 throughout.

Census of release 1.0
---------------------

``make census`` times both levels flat with their extracted parasitics at FF, in the mode in which each capture pin is used (an SI pin in ``shift``, every other pin in ``func``).
It groups the hold buffers into chains, each the buffers reached from a net that another cell drives, and classes each chain by its worst hold path.
A chain is surplus where the routed slack exceeds the delay of one of its buffers on that path.
Otherwise it is classed by clock where the capture clock comes later than the launch clock and hold would be met without the chain if both came together, by requirement where the capture pin is an SRAM pin (whose typical-only view asks 50 ps at every corner), and as a short path otherwise.
The generated document *Hold-buffer census* named after this record gives the full tables of the build of commit 13c6af3:

.. list-table:: Release 1.0 by class (slice figures are one copy, the block adds the top and four copies)
   :header-rows: 1

   * - class
     - top buffers (chains)
     - slice buffers (chains)
     - block buffers
     - block area (um2)
   * - surplus
     - 3,055 (1,124)
     - 1,531.5 (630)
     - 9,181
     - 770.6
   * - clock
     - 10 (10)
     - 17.5 (14)
     - 80
     - 7.5
   * - requirement, short path
     - 0
     - 0
     - 0
     - 0

Nearly every chain was surplus: 2,429 of the 3,710 chains met hold at FF without any of their buffers, and the census counts 7,482 buffers that could go while each path keeps its slack.
The largest groups were the top's paths from slice outputs into top flops (1,919 buffers in 458 chains), the slice's write data into its SRAMs (1,134 in 431), and the top's scan paths into SI pins (459 in 307).
Hold repair ran twice before routing, after the tree and after global routing, each time with a margin of 6 ps in the slice and 4 ps at the top, on estimated wires that made the hold paths shorter than the routed ones, and the routed repair padded ends that met its margin narrowly.
Below the surplus, every chain of the slice's write data had a capture clock later than its launch (the clock class without the surplus rule).

Changes and the class each answers
----------------------------------

- Surplus: a stage after detailed routing walks each tree of hold cells from its root and takes a cell out where every endpoint that it reaches keeps 5 ps of hold slack at SS and FF, after the delay of the cells already taken out on the way, on the extracted parasitics read once before any change.
  The merged nets are routed again, and the routed repair then mends only the ends that miss its margin; padding every end near it had put back 618 and 896 cells in two trials.
  A first version that decided on timing without the routed wires left 38 endpoints at -9.6 ps; the version kept leaves a few endpoints short once their nets are routed again (-15.0 ps in the slice of trial e), and the routed repair mends them with 12 cells in the slice and one at the top.
- Surplus, by cell: only hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), about twice the delay of a ``BUFx2`` for the area, and it keeps 20 ps of setup at SS on the paths it lengthens.
  The try of record 013 had freed them for every step and lost 121.5 ps of setup at the slice's global route; with hold repair alone using them the slice's global route kept +22.2 ps against +23.0 ps.
- Clock, SRAM write data: the clock wire of an SRAM's buffer has the same delay at every corner, so at FF an SRAM's clock came 28 to 60 ps after its write-data flops (the census of the first trial).
  After the tree each slice SRAM is fed one level further up while its worst hold slack at FF gains 5 ps, the setup into it stays met and its clock comes no earlier than the slice's earliest flop at SS.
  Feeding every SRAM one level up cut the slice's hold cells from 455 to 288 but put two timer banks 38 ps ahead of the earliest flop and took the skew at SS to 85.1 ps, so the bound was added; with it, the session way and timer bank of way 3 move up and the other six SRAMs stay.
  The setup into the SRAMs was not the bound: on the routed slice of release 1.1 every path into an SRAM keeps at least 79.1 ps at SS, and those into the two moved SRAMs of way 3 at least 102.6 ps, against the +23.0 ps that the install-match path showed at release 1.0's global route.
- Scan SI paths: after the surplus stage the top keeps 59 SI cells of the clock class and the slice 8, so the chains were not stitched again in leaf order.
- Top against the slices: at FF the slices' register arrivals already lay within the top's (278 to 318 ps against 281 to 313 ps at release 1.0), so the balance stays at SS; each slice pin now keeps the count of delay buffers that brings it nearest its target, which left the four pins within 5 ps of it.

The worst flat path
-------------------

At release 1.0 the flat worst path at SS ran from ``g_fifo[1]`` count into the arbiter's ``winner_event[29]`` at +5.2 ps.
It lost 59 ps to the clock (launch 513.1 ps, capture 454.2 ps) and spent about 490 ps in eleven repair buffers, because the outer slices' event FIFOs sat by their slices' ports, so the select went 130 um east to FIFO 3's read multiplexers in the south strip under P2 and their data came back.

- Holding the event FIFOs and the arbiter in the spine by an inclusive region was tried first.
  The tree builder then clocked the winner register 372 ps after its launch flops, and the top's global route stood at -279.2 ps with 5,164 hold cells, so the run was stopped.
  The region held the clock gates too, which the clock tree stage moves beside their branches, so a second try (trial g) left the gates free: the top's tree then came out about 50 ps deeper (its own registers' mean at 499 ps at SS, against about 405 to 448 ps), and the global route stood at -143.7 ps with 4,567 hold cells, so the region was dropped.
- The winner register sits behind its own clock gate, so delay buffers ahead of that gate move only it.
  Three buffers (+58 ps) gave the path +44.9 ps flat but made the winner register the latest sink of the block, with skew 93.1 ps at SS and insertion 557.1 ps; two buffers left skew at 73.0 ps.
  One buffer, put in only where it keeps the register no later than the level's latest one, left the path at +23.9 ps flat in trial e, still the block's worst path but 18.7 ps better than at release 1.0, with skew no worse.

Trial builds
------------

Each trial rebuilt both levels from a clean folder with 8 threads; figures are those of ``make targets`` on the trial's final layouts.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells, block (um2)
     - flat setup SS, hold FF (ps)
     - skew SS, FF (ps)
     - utilization
     - slice overflow
   * - release 1.0
     -
     - 9,261 (778.1)
     - +5.2, +6.5
     - 53.8, 37.5
     - 53.28%
     - 1,633
   * - a
     - delay cells in hold repair, surplus stage, three late buffers on the winner
     - 2,987 (221.1)
     - +26.0, +3.9
     - 93.1, 57.9
     - 52.35%
     - 2,769
   * - b
     - routed repair of missed ends only, every slice SRAM one level up, one late buffer
     - 1,435 (104.9)
     - +2.4, +4.5
     - 85.1, 53.5
     - 52.24%
     - 2,444
   * - c
     - SRAMs moved by the schedule, two late buffers
     - 1,977 (137.5)
     - +57.2, +3.1
     - 73.0, 40.0
     - 52.18%
     - 2,134
   * - e
     - one late buffer within the level's arrivals, nearest slice balance
     - 1,979 (137.7)
     - +23.9, +3.1
     - 53.4, 41.0
     - 52.19%
     - 2,134
   * - f
     - the routed tree evened out against its sink slew, slice hold margins 8 ps (surplus) and 6 ps (routed repair)
     - not kept (166.9 um2)
     - +0.8, +5.5
     - 72.6, 53.8
     - 52.35%
     - 2,134
   * - f2
     - the top's setup repair before routing aims 20 ps past met timing
     - 2,414 (167.3)
     - +18.6, +6.0
     - 58.1, 40.2
     - 52.36%
     - 2,134

Trial e met every target, but its slice failed the sign-off's clock slew check: a gated leaf of 11 flops in the pin channel of way 2 reached 84.5 ps at TT against 60 ps, and the slice's worst hold at FF read +0.9 ps there, 2 ps below the flow's own figure.
Trial f mends both in the slice (clock slew passes, hold +4.5 ps at FF in the sign-off's timing), but the slice's new views gave the top another placement, whose global route stood at -57.0 ps on the winner path and whose gated branches of the event path spread the skew to 72.6 ps.
Its global-route repair had reached +58.0 ps, and the incremental route that followed put the event path's nets back on detours through the crowded spine; the routed layout came back to -3.7 ps.
Trial f2 therefore has the top's setup repair aim 20 ps past met timing, and it is the flow of release 1.1.
Trial d, the schedule with 5 ps of leeway under the earliest flop, moved the SRAMs of way 2 as well, gained 8 cells a slice and left the slice's global route at -2.6 ps on a path into a moved timer bank, so the leeway went back to 0.
The slice's global-route overflow after the tree rose from 1,633 to between 2,134 and 2,802 in these trials, while detailed routing ended with no violation in each; it stays in the pending list.

Census of trial e
-----------------

.. list-table:: Trial e by class
   :header-rows: 1

   * - class
     - block buffers (chains)
     - block area (um2)
   * - surplus
     - 733 (669)
     - 52.1
   * - clock
     - 1,240 (1,211)
     - 85.2
   * - short path
     - 6 (2)
     - 0.4

The largest group left is the slice's SRAM write data of the clock class, 251 cells a slice, held there by the skew bound of the schedule.
The surplus left is mostly the slice's paths from its own ports (86 cells a slice), which the flat block shows with slack but the slice's own budget, a hold requirement at 0 ps of input delay, needs in every position.
The census of release 1.1 is in record 016.

Not done
--------

The scan chains were not stitched again in leaf order, for the reason above.
The delay cells were kept to hold repair; the routed repair's own hold cells stay buffers.
