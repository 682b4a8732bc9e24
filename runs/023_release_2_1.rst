Release 2.1
===========

Release 2.1 is the layout of commit 34b4b40: release 2.0's RTL, limits and bench with the floorplans of run record 022, in the same outline, pins and top-level macro places.
It was built at 8 threads into an empty folder, with the synthesized netlists taken over from release 2.0's build, whose inputs had not changed (the stamps of their inputs matched); the clean-checkout run below synthesized both levels again.
The sign-off command ran whole on each level, slice first, with ``--record``::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` from a clean checkout of commit facfa4f (the flow of 34b4b40 with this record's first draft and the documents added), with an empty home folder and 8 threads, took 35 minutes; both final DEFs came out with the digests of the working build (``f7464b774f9e...`` and ``87da0a25248c...``), both levels ended SIGNOFF PASS with the record check comparing against the rows of ``runs/signoff.csv``, and every one of the project's own checks passed::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout that stands alone; it passes in the working checkout, where ``signoff run --release`` then ran on each level, one at a time, on the same layouts::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.1 is therefore signed off by the sign-off command, with the items that ``signoff/pending`` and the README list as open.
A first whole run of the slice, before ``--record``, failed only the record check against release 2.0's figures (cell area 1,642.5 against 1,721.3 um2, setup +56.6 against +22.8 ps, wire length 120,150 against 165,220 um), which is the new floorplan's gain; ``runs/signoff.csv`` now holds release 2.1's figures.

Clock tree
----------

The slice's clock pin (x 53.05 um) now lies over the west end of the logic region, and most of the slice's registers stand in that region, so its tree is shorter: a slice's mean arrival at its port registers is 223 ps at SS, 164 ps at TT and 131 ps at FF in its own sign-off, and the top reaches each slice's clock pin through four buffers where it needed seven.
Flat through both levels (``make targets``), the latest core clock pin is reached 402 ps after ``clk_core`` at SS, 422 ps with the late derate (524.6 ps at release 2.0), and the spread over every core flop and SRAM clock pin is 43.3 ps at SS and 30.0 ps at FF (61.9 and 38.6 ps).

No SRAM is clocked above its leaf in this build.
The tree stage found each SRAM's hold at FF short by 1.8 to 19.2 ps before repair, and one level up would have clocked it 4 to 17 ps before the slice's earliest flop at SS (for example ``g_way[0]``'s session way at 232.6 ps against 246.7 ps), which the schedule's rule does not allow.
Hold repair closed those inputs instead: in the census of this build (``make census``), 370 of a slice's 488 hold buffers stand on paths from flops into SRAM data inputs, 280 of them in the clock class and 90 surplus; the block holds 2,299 hold buffers in 181.8 um2 (1.5% of the cell area), against release 2.0's 123.4 um2 and the bound of 389.05 um2.

SRAM access paths at SS, from the routed slice in the flow's timer (``scripts/unit_slack.tcl`` with ``MARGIN=400``): a timer bank's read data into ``sweep_pending`` +53.0 ps, the session ways' write data +68.3 ps (from way 2's install flag across the logic region into way 0's write data), and the timer banks' write data +70.8 ps.
The slice's worst setup path at its sign-off is a staged word into the lookup's forwarding select (+56.6 ps).

Drop and reset
--------------

The slice's own static drop is 0.245% on VDD and 0.270% on VSS (release 2.0: 0.680% and 0.460%).
The worst VDD instance is way 1's SRAM clock buffer at (53.78, 98.01) um, in the top row of the logic region beside the way's pin edge, and the worst VSS instance is a leaf buffer at (101.57, 42.66) um in the east strip; neither stands at a row end of the pin channel, which the targets check now holds (release 2.0's own report fails that check at the east row end of its channel 1).
Through both levels the drop is 2.285% on VDD and 1.874% on VSS, with the top at 2.040% and 1.604% of its 2.2%.

Both reset synchronizers and the ready register stand in the logic region's edge rows by their pins, and the raw reset's flat recovery at SS is +208.9 ps at its worst (slice 0's port synchronizer); release 2.0 had to keep its synchronizers in pin channel 1, since outside it they were 21 um from the pin and the recovery fell to -7.9 ps (run record 020).

Figures
-------

.. list-table:: Release 2.1 against release 2.0 (sign-off of both levels, ``make targets`` and ``make spare-check`` on the build of commit 34b4b40)
   :header-rows: 1

   * - figure
     - bound
     - release 2.1
     - release 2.0
   * - global-route overflow after the tree
     - none
     - 0 in the slice, 0 at the top, and none after the repair's incremental route (the router wrote no congestion report)
     - 3,622 and 117; 3,824 and 915 after the repair's route
   * - setup and hold, each level's sign-off
     - no violation
     - slice +56.6 and +5.8 ps, top +37.2 and +5.3 ps
     - slice +22.8 and +4.8 ps, top +19.3 and +4.9 ps
   * - flat setup at SS, ``func`` and ``shift``
     - no violation
     - +30.4 ps (the arbiter's winner register) and +4,679.8 ps
     - +3.5 and +4,637.0 ps
   * - flat hold at FF, both modes
     - no violation
     - +7.0 ps
     - +5.4 ps
   * - coalescing window at SS, routed
     - no violation
     - +35.4 ps (``make window-path``)
     - +3.5 ps flat
   * - insertion at SS with the late derate, skew at SS and FF
     - 595 ps, 100 ps
     - 422.0 ps, 43.3 and 30.0 ps
     - 524.6 ps, 61.9 and 38.6 ps
   * - hold cells
     - under 10%, at most 389.05 um2
     - 2,299 cells, 181.8 um2, 1.5%
     - 1,670 cells, 123.4 um2, 1.0%
   * - SLVT cells
     - 28%
     - 0.02%
     - 0.94%
   * - static drop, levels added
     - 3%, slice 0.8%, top 2.2%
     - 2.285% and 1.874%
     - 2.729% and 2.071%
   * - utilization, flat, spares included
     - 53.0%
     - 52.29%
     - 52.96%
   * - slice cell area (final report)
     - release 2.0's and about 6 um2
     - 1,711.0 um2
     - 1,784.8 um2
   * - spares, share and reach
     - 1.5% to 2.5%, 25 um
     - slice 2.27% (18 clusters) and 22.4 um, top 1.80% and 22.8 um
     - slice 1.93% and 21.2 um, top 1.76% and 22.7 um
   * - power at TT
     - reported
     - 233.6 mW, 4.80 mW of leakage (slice 49.7 mW and 1.03 mW)
     - 234.7 mW, 4.82 mW

The latency (9 and 10 cycles), the throughput (2,000 descriptors per 1,000 cycles), the scan chains (19 core chains of 895 to 896 flops and one fabric chain of 109) and the surviving mutants (slice 24; top 30, 95 and 108) are those of release 2.0, since the RTL and bench did not change.
The project's own checks passed on this build: the targets check and its bad inputs, the scan flush of all 20 chains with its bad netlists and a spare cluster, the four-state run on the routed netlists, the routed equivalence of both levels, the views compared with the routed block and their bad inputs, the spare check and its bad inputs, and the floorplan and scan check on the final databases.
Two bad inputs of the spare and targets checks had to change with the slice's 18 clusters (commit 94cee4a), since five removed clusters left 1.64% and the farthest corner of the core lay within 22.4 um of a cluster.

Release 2.0 was rebuilt from its own commit 4e0b530 in a folder of its own with ``make final THREADS=8`` (3.5 minutes), and both final DEFs came out with the digests of run record 020 (``316ddb95ef51...`` and ``d74351b12966...``).

Not run or still open
---------------------

The DRC deck reads a sample of the slice's windows (36 of 121 a run); the sign-off's run and three more at seeds 2 to 4 (``signoff run --only drc --seed N``, each with its own ``--out``) passed and read 61 distinct windows with no marker beyond the stock rules (``scripts/drc_windows.py``), and ``signoff/pending`` keeps that row with a reason that starts with ``tool:``.
The SRAM views are typical-only, so every slack, power and drop figure above is an estimate.
