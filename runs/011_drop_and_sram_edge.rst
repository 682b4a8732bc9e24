Top drop, SRAM edge vias and the scan enable slew
==================================================

The whole sign-off of record 010 left the top open on its static drop (4.85% on VDD and 5.05% on VSS against its 2%) and on 16 M4.S.2 markers inside three slices.
Both were traced to their cause on the layouts of record 010 and mended in commits 7789f68 and 9f700d6, and a slew miss that the new grid brought was mended in commit 8564449.
Both levels were then rebuilt and run whole; both end SIGNOFF PASS.

M4 spacing beside the session ways
----------------------------------

The 16 markers are pairs of edges 33 nm apart at slice x = 55.759 and 55.792 um, inside ways 2 and 3, the two session ways whose pin edge faces channel 1.
The GDS holds no SRAM layout, so the shape at 55.759 um is the M4 enclosure of a via of the slice's own grid.
The VSS strap at x = 55.704 to 55.824 um crosses those SRAMs on their pin edge, and pdngen dropped 55 vias from it onto the ends of each SRAM's M4 supply rails, which stop 57 nm inside the edge.
Where a rail end lies level with a signal pin (0 to 24 nm inside the edge), the enclosure stands 33 nm from the pin, against 40 nm.
The slice's own sign-off draws its SRAMs from their LEF and sets aside the markers among their pins, so it cannot show this; the top, which takes the slice from its GDS, does.
The power-grid stage now takes out every via within 0.2 um of an SRAM's edge (110 in the slice), and the other straps across each SRAM still join its rails: the grid check finds every shape connected.
The top's run of this record, and a second top DRC run with another window draw (seed 7), read no M4.S.2 marker.

Static drop at the top
----------------------

The top's drop analysis sees each slice as one load and feeds its whole current (45.6 mW, 65 mA) into the middle of each of the slice's 20 M5 straps, on the slices' centre line (y = 54.54 um).
In record 010 the nearest VDD M6 strap ran 1.46 um above that line, so each strap's 3.3 mA ran up 1.5 um of 0.12 um M5 before it reached the top's grid: 21 of the 34 mV.
The rest lay in the paths from that line to the bump rows 25 um away.
The variants below were built at the power-grid stage from the floorplan of record 010 and read with the sign-off's drop analysis, with the SRAMs and slices at their stated power and the top's own logic left out; variant A reads exactly the record 010 figures, so the logic's share is small.

.. list-table:: Top drop by grid variant, power-grid stage
   :header-rows: 1

   * - variant
     - change
     - VDD
     - VSS
   * - A
     - record 010 grid, bump rows 25 um above and below the centre line
     - 4.85%
     - 5.05%
   * - B
     - an M6 pair straddles the centre line (VDD strap centred 0.336 um below it)
     - 3.60%
     - 2.65%
   * - C
     - B with M7 at half its pitch (5.4 um)
     - 2.62%
     - 1.84%
   * - D
     - C with M6 at half its pitch as well
     - 2.41%
     - 1.74%
   * - E
     - C with the pair centred on the line (each strap 0.192 um off it)
     - 2.13%
     - 1.84%
   * - E with centre bumps
     - E with bump rows on the centre line and 50 um either side
     - 1.87%
     - 1.46%

A second run of C with the resistance of M5 and V5 set near zero read 0.34%, and with M6 and M7 near zero 0.93%, which located the drop between the slices' strap middles and the M7 straps.
Variant E with the centre bump row was built; D's extra M6 straps gained little and would take M6 tracks from the buses over the slices.
The bump rows stay 50 um apart on each rail, so each rail has as many bumps as before; the specification now asks the chip for a row on the block's centre line.

Scan enable slew
----------------

The first top run on the new grid failed ``electrical``::

    fail slew/func/SS: 38 pins over; worst u_spine.u_event_path.u_queue.read_pointer[0]$_SDFF_PP0_/SE 0.3332 ns (at most 0.32)

All 38 pins are on the scan enable tree, which is held by case analysis in both of the flow's later repairs and is repaired only at global route, with a 10% slew margin.
Its routed wires came out 16% slower than that estimate.
The top's global-route slew margin is now 20%, and the run below reads no pin over.

Results
-------

Both levels rebuilt on commit 8564449 (the slice's inputs are those of 7789f68), the slice run whole and then the top::

    SIGNOFF PASS nac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass drop/VDD: 1.869 % (at most 2), 13.1 mV at u_slice3 (455.459, 54.52)
    pass drop/VSS: 1.469 % (at most 2), 10.3 mV at u_slice1 (212.685, 54.54)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - record 010
     - this record
   * - top drop, VDD and VSS
     - 4.85%, 5.05%
     - 1.87%, 1.47%
   * - drop through both levels, VDD and VSS (``make targets``)
     - 5.41%, 5.49%
     - 2.43%, 1.92%
   * - top DRC beyond a stock block's
     - 16 M4.S.2 markers
     - none
   * - top setup and hold slack, sign-off
     - +99.7 ps, +5.2 ps
     - +99.2 ps, +5.1 ps
   * - flat setup at SS and hold at FF, ``func``
     - +13.2 ps, +5.9 ps
     - +13.2 ps, +5.3 ps
   * - insertion at SS, derated, and skew at SS and FF
     - 485.9 ps, 77.0 ps, 43.6 ps
     - 486.6 ps, 78.8 ps, 45.1 ps
   * - hold buffers, SLVT
     - 5.0%, 3.2%
     - 5.1%, 2.6%
   * - top placed cells
     - 25,709
     - 25,502

The slice's own figures are unchanged (setup +24.1 ps, hold +2.6 ps, drop 0.56% and 0.45%).
``make signoff`` was then run from a clean checkout of commit 442b1d1 (the same flow, with the documents added) and rebuilt both levels to the same figures in 29 minutes::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its own checks, their bad inputs, the scan flush and the four-state run all passed, and the target ended with status 0.
``make targets`` and ``targets-bad`` pass, and the scan flush passes all 4 slice chains and all 20 top chains; the four-state run reads no unknown control output.
The slice's global route gives the same 3,584 overflows as in record 010, which stay open.
The picture script's own global route of the slice, which draws its congestion map, ran for 28 minutes and a second time for 20 without ending, freeing the clock nets' non-default rules one by one.
The script now takes those rules off before it routes, and drew the slice's map of this record in under 7 minutes.
All slack, power and drop figures rest on the typical-only SRAM views and are estimates.
