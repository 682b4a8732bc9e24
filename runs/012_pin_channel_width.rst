Slice pin channel width
=======================

After record 011 the slice's global route still showed 3,584 overflows after the clock tree, and its clock spread was 54 ps against the plan's 40 ps.
The overflow lay in two places: vertical, along the middle of bank 1's pin channel, and horizontal, in the bands that cross bank 1 (the middle band over its session way and timer bank, and the thin bands at the top and bottom).
Of the 567 nets that crossed x = 70 um horizontally, over the timer bank of bank 1, 185 ran between channel 1 and the logic region and 70 more joined both channels to it.

Each try below changes one setting of commit 5764897, rebuilds the slice from its floorplan, and is judged at global route after the clock tree (overflow and WNS at SS in ``func``).

.. list-table:: Tries at global route
   :header-rows: 1

   * - try
     - overflow
     - WNS (ps)
   * - pin channel 10 um (record 011)
     - 3,584
     - -34.4
   * - 10 um, no rows in the middle band over the SRAM columns (row halo of 5.4 um there)
     - 3,156
     - -101.9
   * - 11 um
     - 2,814
     - -99.9
   * - 12 um
     - 2,267
     - +4.4
   * - 12 um, no rows over the SRAM columns in the middle band
     - 1,983
     - -40.8
   * - 12.5 um
     - 2,324
     - +15.9
   * - 13 um
     - 1,633
     - +28.3
   * - 13 um, no rows over the SRAM columns in the middle band
     - 1,793
     - -35.5
   * - 13 um, placement density 0.45
     - 2,318
     - +22.2
   * - 14 um
     - 2,361
     - +16.3
   * - 15 um
     - 2,894
     - +9.5
   * - middle band of 12.96 um
     - not placed: the banks reach the south edge and leave no room for the descriptor pins
     -

A wider channel gives the way logic and its vertical nets room, and at 13 um the vertical overflow is gone (7 of 1,633).
Wider still, the logic region on the east side (20 um at 13 um of channel) grows crowded and the overflow rises again.
The figures scatter by some hundreds between neighbouring tries, since each is a new placement, so 13 um was taken for its whole result, not for its overflow alone: routed, it gave a setup slack of +85.7 ps against +13.2 ps, hold +5.4 ps, 11,966 cells against 12,020, and an insertion spread of 28.5 ps (222.0 to 250.5 ps at SS, nominal) against 54 ps, inside the plan's 40 ps.
The 1,633 overflows left are all but 7 horizontal, most of them in the middle band over bank 1, where every net between bank 0 and the rest of the slice crosses, and they stay open.

Scan enable slew
----------------

The first whole run on the 13 um slice failed the top's ``electrical`` check again::

    fail slew/func/SS: 38 pins over; worst load_slew6333/A 0.3502 ns (at most 0.32)

All 38 pins hang on one net of the scan enable tree, 37 loads and 45 fF, whose driver was a BUFx8 after placement and a BUFx2 after global route.
Timing repair there had resized it: case analysis hides the tree from the timer, and the tree's own repair ran before timing repair, so nothing mended it after.
The 20% slew margin of record 011 had only hidden the same cause.
The global-route stage now repairs the tree once more after timing repair, and the top's run below reads no pin over.

Surviving mutants
-----------------

The whole sign-off of record 011 left three mutants alive at the top, and none of them has a test.
One stops the lookup's per-way index from loading, so the write of the maintenance edge between a lookup's read and compare is no longer forwarded; the lookup then sees the write one descriptor later, and the ``forward`` run, which counts how often a key's verdict changes, lets it pass.
A check that timed each install and slot write by the slice's own ``rsp_valid`` caught it in every slice::

    install trial 0: slice 0 answered in cycle 1390, old verdicts up to handshake 1387 and new from 1389

Its first form took the response to come in the cycle that ends with the write and failed on the unchanged RTL in every trial; the RTL loads the response on the write's edge, and the interface manual now says so.
The check read the slices' ports from inside the top, which the sign-off's ``design`` check forbids (``bench/inside``), so it was taken out again.
At the top's ports the write's edge cannot be seen to the cycle, since the AHB transfer crosses into the core clock and back, so this survivor stays open.

The other two survivors were read against the RTL and are not visible at the ports.
The queue SRAM's enable held high writes the idle insert word into the entry at the write pointer in every idle cycle; that entry holds no unread event even in a full queue, because the head waits in a register of its own, and the next insert overwrites it.
The AHB slave's idle state held true in its accept term matters only when a transfer is offered while the slave is in a data phase, which an AHB master cannot do, because the slave holds ``ahb_hreadyout`` low in every state but idle and the second cycle of an error.

Results
-------

Both levels rebuilt on commit 0809123, the slice run whole and then the top, both with ``--record``::

    SIGNOFF PASS nac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - record 011
     - this record
   * - slice setup and hold slack, sign-off
     - +24.1 ps, +2.6 ps
     - +108.1 ps, +10.4 ps
   * - top setup and hold slack, sign-off
     - +99.2 ps, +5.1 ps
     - +104.4 ps, +7.7 ps
   * - flat setup at SS and hold at FF, ``func``
     - +13.2 ps, +5.3 ps
     - +61.8 ps, +8.6 ps
   * - insertion at SS, derated, and skew at SS and FF
     - 486.6 ps, 78.8 ps, 45.1 ps
     - 452.3 ps, 66.1 ps, 45.9 ps
   * - slice insertion, latest and spread, SS, nominal
     - 278.9 ps, 54 ps
     - 250.4 ps, 28.4 ps
   * - drop through both levels, VDD and VSS
     - 2.43%, 1.92%
     - 2.23%, 1.86%
   * - hold buffers, SLVT, flat utilization
     - 5.1%, 2.6%, 52.4%
     - 5.3%, 2.4%, 52.3%
   * - slice global-route overflow
     - 3,584
     - 1,633
   * - placed cells, slice and top
     - 12,020, 25,502
     - 11,973, 25,737

``make targets`` and ``targets-bad`` pass, the scan flush passes all 4 slice chains and all 20 top chains, and the four-state run reads no unknown control output.
``make signoff`` from a clean checkout of commit c22c5ba, which holds this record's ``signoff.csv``, rebuilt both levels to the same figures in 22 minutes::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and its own checks, their bad inputs, the scan flush and the four-state run all passed.
All slack, power and drop figures rest on the typical-only SRAM views and are estimates.
