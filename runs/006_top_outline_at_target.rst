Top outline at the utilization target
=====================================

A clean checkout's landing checks failed the project's floorplan check at the top: the flat utilization came out at 0.519, under the 53% target's lower tolerance of 0.52.
The top's floorplan sized the spine as if the top's own cells alone had to meet 53%, while the slices entered at their full width over the whole core height, strips included, where they are only 50% full; the flat figure therefore fell short whatever the top held.
The outline is now sized for the whole block: each slice is counted with its own placed cells and SRAMs, read from the slice's placement report, as the check counts them, and the top's cells and SRAMs are added.
That asks for a spine of 42.6 um, less than the 53.4 um its SRAMs need, so the spine is widened to 53.8 um (on the site grid) and the utilization lands just under the target.

.. list-table:: ``nac_top`` at SS, mode ``func``, ideal clocks
   :header-rows: 1

   * - figure
     - before (record 004, 8 entries)
     - after
   * - core
     - 500.5 x 117.7 um (4.3:1), spine 63.3 um
     - 491.0 x 117.7 um (4.2:1), spine 53.8 um
   * - flat utilization
     - 0.521 (0.519 in the clean checkout)
     - 0.529
   * - cells
     - 20,662
     - 20,576
   * - WNS at placement
     - +112.5 ps
     - +114.6 ps
   * - WNS and TNS at global route
     - +73.8 ps, 0
     - -35.6 ps, -60.6 ps
   * - worst hold, ideal clocks
     - -9.1 ps
     - -11.3 ps
   * - overflow
     - 77 (fill estimate 101%)
     - 52 (fill estimate 116%)
   * - SLVT share
     - 5.5%
     - 8.4%

The narrower spine holds the same logic in less room, so paths lengthen and the tightest spot reaches 116% of what detailed routing can fill; the failing paths at global route have not been read yet.
The outline moves further from the planned 5:1.
