Runs
====

Each row is one layout run at the slow corner (SS) in mode ``func`` with scan flops, clock gates, 5% OCV (10% on the SRAMs) and uncertainty.
Rows up to record 006 stop at global route with ideal clocks, and their hold column is the worst hold slack before any hold repair.
From record 007 on, rows reach the final layout: slack is read on extracted parasitics with propagated clocks at SS for setup and at SS and FF for hold, overflow is that of the global route after the clock tree, and DRC is the detailed router's count.
Slack figures rest on the typical-only SRAM views and are estimates.
The top's cell area includes the slices' cells.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - 001
     - 6978a15
     - ``nac_slice``
     - synthesis
     -
     -
     -
     -
     - not run
     -
     - 8,061
   * - 001
     - 6978a15
     - ``nac_top``
     - synthesis
     -
     -
     -
     -
     - not run
     -
     - 16,959
   * - 002
     - 6978a15
     - ``nac_slice``, 102 um
     - global route
     - not read
     - not read
     - not read
     - about 10,000
     - not run
     - not read
     - not read
   * - 002
     - 6978a15
     - ``nac_slice``, 129.6 um
     - global route
     - -17.7 (placement +58.3)
     - -17.9
     - -8.9
     - 410
     - not run
     - 1,625.4
     - 9,557
   * - 002
     - 8348304
     - ``nac_top``
     - global route
     - +13.9 (placement +62.7)
     - 0
     - -8.8
     - 21
     - not run
     - 11,382.2
     - 23,687
   * - 002
     - b2cb621
     - ``nac_slice``, 129.6 um
     - global route
     - +41.1 (placement +100.3)
     - 0
     - not read
     - 25
     - not run
     - 1,606.4
     - 9,805
   * - 003
     - 6584237
     - ``nac_slice``, 108 um
     - global route
     - +25.2 (placement +81.7)
     - 0
     - -9.0
     - 42
     - not run
     - 1,630
     - 9,880
   * - 003
     - 6584237
     - ``nac_top``
     - global route
     - +13.2 (placement +83.5)
     - 0
     - -11.8
     - 57
     - not run
     - 11,323
     - 22,276

   * - 004
     - 86e6f27
     - ``nac_top``
     - global route
     - +26.9 (placement +58.5)
     - 0
     - not read
     - 48
     - not run
     - not read
     - not read

   * - 004
     - 888fca7
     - ``nac_top``, 8 entries
     - global route
     - +73.8 (placement +112.5)
     - 0
     - -9.1
     - 77
     - not run
     - 11,007.8
     - 20,662

   * - 006
     - 0809ef5
     - ``nac_top``, 8 entries
     - global route
     - -35.6 (placement +114.6)
     - -60.6
     - -11.3
     - 52
     - not run
     - 10,894.4
     - 20,576

   * - 007
     - e6d1928
     - ``nac_slice``, 108 um
     - GDS
     - +61.4
     - 0
     - +5.1
     - 1,072
     - 0
     - 1,791
     - 12,190

   * - 007
     - e6d1928
     - ``nac_top``, 491 um
     - GDS
     - +24.6
     - 0
     - -12.3
     - 181
     - 0
     - 13,407
     - 38,502

   * - 008
     - 853fb2c
     - ``nac_top``, 491 um
     - GDS
     - +21.3
     - 0
     - +4.0
     - not read
     - 0
     - not read
     - 31,576

   * - 009
     - 7cd12f7
     - ``nac_slice``, 100.4 um
     - GDS
     - +59.3
     - 0
     - +7.3
     - 3,584
     - 0
     - 1,845.5
     - 12,255

   * - 009
     - 7cd12f7
     - ``nac_top``, 551.4 um
     - GDS
     - +22.6
     - 0
     - +7.3
     - 7
     - 0
     - 12,292.8
     - 26,532

   * - 010
     - cc3a0e7
     - ``nac_slice``, 100.4 um
     - whole sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +2.6
     - 3,584
     - 0
     - 1,766.9
     - 12,020

   * - 010
     - cc3a0e7
     - ``nac_top``, 551.4 um
     - whole sign-off, ir and drc fail
     - +99.7
     - 0
     - +5.2
     - 10
     - 0 (16 DRC markers)
     - 4,686.5 (without slices)
     - 25,709

   * - 011
     - 8564449
     - ``nac_slice``, 100.4 um
     - whole sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +2.6
     - 3,584
     - 0
     - 1,766.9
     - 12,020

   * - 011
     - 8564449
     - ``nac_top``, 551.4 um
     - whole sign-off, SIGNOFF PASS
     - +99.2
     - 0
     - +5.1
     - 9
     - 0
     - 4,690.0 (without slices)
     - 25,502

   * - 012
     - 0809123
     - ``nac_slice``, 100.4 um
     - whole sign-off, SIGNOFF PASS
     - +108.1
     - 0
     - +10.4
     - 1,633
     - 0
     - 1,760.3
     - 11,973

   * - 012
     - 0809123
     - ``nac_top``, 551.4 um
     - whole sign-off, SIGNOFF PASS
     - +104.4
     - 0
     - +7.7
     - 9
     - 0
     - 4,677.7 (without slices)
     - 25,737

   * - 013
     - 373bf4f
     - ``nac_slice``, 100.4 um
     - whole sign-off, SIGNOFF PASS
     - +78.2
     - 0
     - +7.3
     - 1,633
     - 0
     - 1,768.5
     - 12,048

   * - 013
     - 373bf4f
     - ``nac_top``, 551.4 um
     - whole sign-off, SIGNOFF PASS
     - +30.9
     - 0
     - +6.4
     - 500
     - 0
     - 5,236.9 (without slices)
     - 30,276

   * - 014
     - 4c1bcf6
     - ``nac_slice``, 100.4 um
     - clean-checkout ``make signoff`` and ``--release``, SIGNOFF PASS
     - +78.2
     - 0
     - +7.3
     - 1,633
     - 0
     - 1,768.5
     - 12,048

   * - 014
     - 4c1bcf6
     - ``nac_top``, 551.4 um
     - clean-checkout ``make signoff`` and ``--release``, SIGNOFF PASS
     - +30.9
     - 0
     - +6.4
     - 500
     - 0
     - 5,236.9 (without slices)
     - 30,276

   * - 016
     - c8c4d58
     - ``nac_slice``, 100.4 um
     - whole sign-off, SIGNOFF PASS
     - +57.5
     - 0
     - +4.5
     - 2,134
     - 0
     - 1,663.0
     - 11,020

   * - 016
     - c8c4d58
     - ``nac_top``, 551.4 um
     - whole sign-off, SIGNOFF PASS
     - +44.0
     - 0
     - +5.7
     - 155
     - 0
     - 5,098.1 (without slices)
     - 28,118

   * - 016
     - f25b6e1
     - ``nac_slice``, 100.4 um
     - clean-checkout ``make signoff`` and ``--release``, SIGNOFF PASS
     - +57.5
     - 0
     - +4.5
     - 2,134
     - 0
     - 1,663.0
     - 11,020

   * - 016
     - f25b6e1
     - ``nac_top``, 551.4 um
     - clean-checkout ``make signoff`` and ``--release``, SIGNOFF PASS
     - +44.0
     - 0
     - +5.7
     - 155
     - 0
     - 5,098.1 (without slices)
     - 28,118

   * - 017
     - uncommitted
     - ``nac_top``, spine region (third event-path fix)
     - global route, stopped
     - -765.8
     -
     - -14.9
     - 4,156
     - not run
     -
     - 40,994

   * - 017
     - uncommitted
     - ``nac_slice``, drop attempt 1 (padding)
     - final, flat checks
     - +31.8
     - 0
     - +5.7
     - 3,020
     - 0
     -
     - 10,818

   * - 017
     - uncommitted
     - ``nac_slice``, drop attempt 2 (padding on roots and SRAM buffers)
     - final, flat checks
     - +25.1
     - 0
     - +6.5
     - 3,033
     - 0
     -
     - 10,990

   * - 017
     - uncommitted
     - ``nac_slice``, drop attempt 3 (padding, routed SRAM feed and balance)
     - final, flat checks
     - +30.3
     - 0
     - +4.3
     - 3,020
     - 0
     -
     - 10,878

   * - 017
     - 62ac29a
     - ``nac_slice``, 100.4 um
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +45.0
     - 0
     - +5.0
     - 3,253
     - 0
     - 1,698.0
     - 10,999

   * - 017
     - 62ac29a
     - ``nac_top``, 551.4 um
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +32.3
     - 0
     - +3.0
     - 145
     - 0
     - 5,165.7 (without slices)
     - 28,073

   * - 018
     - a4bed03
     - ``nac_slice``, 100.4 um
     - whole sign-off with ``--record``, SIGNOFF PASS, release 1.2's layout
     - +45.0
     - 0
     - +5.0
     - 3,253
     - 0
     - 1,698.0
     - 10,999

   * - 018
     - a4bed03
     - ``nac_top``, 551.4 um
     - whole sign-off with ``--record``, SIGNOFF PASS, release 1.2's layout
     - +32.3
     - 0
     - +3.0
     - 145
     - 0
     - 5,165.7 (without slices)
     - 28,073

   * - 018
     - a4bed03
     - ``nac_slice_lldp``, 100.4 um
     - metal-only change on release 1.2's slice, 34 nets routed again; whole sign-off with ``--record``, SIGNOFF PASS
     - +45.0
     - 0
     - +5.2
     - not routed globally
     - 0
     - 1,698.0
     - 10,999 (13 spares used)

   * - 018
     - a4bed03
     - ``nac_top_lldp``, 551.4 um
     - release 1.2's top with the changed slices; whole sign-off with ``--record``, SIGNOFF PASS
     - +32.3
     - 0
     - +3.0
     - 145
     - 0
     - 5,165.7 (without slices)
     - 28,073

   * - 019
     - 18a7b89
     - ``nac_slice``, 0.909 ns, before the RTL fixes
     - final
     - +28.1 (global route -4.7)
     - 0
     - +6.1
     - 2,920
     - 0
     - 1,788.9
     - 11,279
   * - 019
     - 18a7b89
     - ``nac_top``, 0.909 ns, before the RTL fixes; flat setup -45.6 on the raw reset
     - final
     - +16.4 (global route -14.4)
     - 0
     - +5.5
     - not read
     - 0
     - 12,440.7 (with slices)
     - 27,467
   * - 019
     - 0f79da0
     - ``nac_slice``, 0.909 ns, after the RTL fixes
     - final
     - +29.6 (global route -11.4)
     - 0
     - +6.3
     - 2,814
     - 0
     - 1,772.6
     - 11,083
   * - 019
     - 0f79da0
     - ``nac_top``, 0.909 ns, after the RTL fixes; flat setup +4.7, hold +6.3
     - final
     - +4.7 (global route -23.7)
     - 0
     - +8.0
     - not read
     - 0
     - 12,511.8 (with slices)
     - 28,890

   * - 020
     - 4e0b530
     - ``nac_slice``, release 2.0; whole sign-off with ``--record``, SIGNOFF PASS
     - final
     - +22.8
     - 0
     - +4.8
     - 3,622
     - 0
     - 1,721.3
     - 11,092
   * - 020
     - 4e0b530
     - ``nac_top``, release 2.0; whole sign-off with ``--record``, SIGNOFF PASS; flat setup +3.5, hold +5.4
     - final
     - +19.3
     - 0
     - +4.9
     - not read
     - 0
     - 5,231.6 (without slices)
     - 28,278
   * - 020
     - 4e0b530 with the reset region out of the pin channels
     - ``nac_slice`` and ``nac_top``, trial of the slice's drop
     - final
     - flat -7.9 (raw reset)
     - not read
     - not read
     - 2,964
     - 0
     - not read
     - not read
   * - 021
     - 4e0b530
     - ``nac_top``, release 2.0's global route after the tree read by region
     - global route
     - +2.9
     - 0
     - +8.0
     - 117
     - not run
     - 5,522.0 (without slices)
     - not read
   * - 022
     - 4e0b530 with candidate 1
     - ``nac_slice``, candidate 1: timer banks across one pin channel, ways facing the logic region
     - global route
     - +23.1
     - 0
     - +11.9
     - 0
     - not run
     - 1,730.2
     - 10,620
   * - 022
     - candidate 1, release 2.0's top flow
     - ``nac_top`` with the new slice, before any top change
     - global route
     - -15.4
     - -59.3
     - +7.8
     - 219
     - not run
     - 5,453.6 (without slices)
     - not read
   * - 022
     - candidate 1 and T1
     - ``nac_top``, T1: soft blockage over the north strip beyond the inner channels
     - global route
     - -61.6
     - -1,745.1
     - +5.7
     - 29
     - not run
     - 5,389.0 (without slices)
     - not read
   * - 022
     - candidate 1 and T2
     - ``nac_top``, T2: both strips soft-blocked over the slices
     - global route
     - +80.3
     - 0
     - +8.4
     - 6
     - not run
     - 5,254.5 (without slices)
     - not read
   * - 022
     - candidate 1 and T3
     - ``nac_top``, T3: T2 with the verdict region one channel wider at each end
     - global route
     - +79.1
     - 0
     - +5.2
     - 0
     - not run
     - 5,256.5 (without slices)
     - not read
   * - 023
     - 34b4b40
     - ``nac_slice``, release 2.1; whole sign-off with ``--record``, SIGNOFF PASS
     - final
     - +56.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,642.5
     - 10,335
   * - 023
     - 34b4b40
     - ``nac_top``, release 2.1; whole sign-off with ``--record``, SIGNOFF PASS; flat setup +30.4, hold +7.0
     - final
     - +37.2
     - 0
     - +5.3
     - 0
     - 0
     - 5,117.3 (without slices)
     - 27,054
   * - 024
     - ff94a76
     - ``nac_top``, first form of the AHB-Lite slave's change; the flow's own final figures
     - final
     - +31.5
     - 0
     - +6.2
     - 0
     - 0
     - not read
     - 27,415
   * - 024
     - 7e838d9
     - ``nac_top``, second form of the change; the flow's own final figures
     - final
     - +31.6
     - 0
     - +6.4
     - 6
     - 0
     - not read
     - 27,736
   * - 024
     - trial, not kept
     - ``nac_top``, each slice's event FIFO held to its side of the queue by a placement region
     - global route
     - not read
     - not read
     - not read
     - 53,959
     - not run
     - not read
     - not read
   * - 024
     - b882581
     - ``nac_slice``, release 2.1.1 (release 2.1's layout, unchanged); whole sign-off, SIGNOFF PASS
     - final
     - +56.6
     - 0
     - +5.8
     - 0
     - 0
     - 1,642.5
     - 10,335
   * - 024
     - b882581
     - ``nac_top``, release 2.1.1; whole sign-off with ``--record``, SIGNOFF PASS; flat setup +32.5, hold +6.2
     - final
     - +47.1
     - 0
     - +5.8
     - 0
     - 0
     - 5,096.1 (without slices)
     - 27,185

Cell counts include repair, clock and hold buffers and exclude taps and fill; the top level's counts exclude the slices' cells.
Rows of records 010 to 016 give the sign-off command's own figures, worst over modes and corners.
The sign-off runs and the project's own flat checks of record 016 are in the README's targets table, beside those of release 1.0; record 015 tables the trial builds that led to it.
``signoff.csv`` beside this table holds the main figures of the last whole sign-off run of each level, written by ``signoff run --record``; a later whole run compares its figures with it.
