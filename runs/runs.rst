Runs
====

Each row is one layout run at the slow corner (SS) in mode ``func`` with scan flops, clock gates, 5% OCV (10% on the SRAMs) and uncertainty, and ideal clocks, since no clock tree is built yet.
Hold is the worst hold slack with ideal clocks, before any hold repair.
No run has reached detailed routing, so no DRC count exists yet.
Slack figures rest on the typical-only SRAM views and are estimates.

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

Cell counts after placement include repair buffers and exclude taps; the top level's counts exclude the slices' cells.
