Release 2.0
===========

Release 2.0 is the layout of commit 4e0b530, built from an empty folder at 8 threads; two builds of the same flow content (commit 4e0b530 and the build that the floorplan check's own run started on it) gave the same figures in every stage report.
The sign-off command ran whole on each level, slice first, with ``--record``::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of these two runs.

``make signoff`` from a clean checkout of commit 7648733 (the flow of 4e0b530 with this record and the documents added), with an empty home folder and 8 threads, took 51 minutes; both final DEFs came out with the digests of the working build (``316ddb95ef51...`` and ``d74351b12966...``), both levels ended SIGNOFF PASS with the record check comparing against the rows above, and every one of the project's own checks passed (41 bad inputs failed as they must, the scan flush passed all 20 chains, and the routed netlists of both levels were proved equal to the RTL)::

    SIGNOFF PASS nac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout that stands alone; it passes in the working checkout, where ``signoff run --release`` then ran on each level:

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 2.0 is therefore signed off by the sign-off command, with the items that ``signoff/pending`` and the README list as open.

Closure after record 019
------------------------

Record 019 left both levels met on their own and flat, with a few ps on the top's event path and reset distribution.
Three things were changed on the way to the release build, each judged on a whole build at 8 threads:

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - before
     - after
   * - verdict registers in the north strip under their pins
     - the outer slices' verdict registers stood in the channels by their slices, up to 125 um from their pins
     - flat -18.6 ps on ``verdict3_data[18]``
     - flat +92.0 ps on the verdict ports
   * - the top's routed repair with the slice's hold margins (6 ps, surplus 8 ps)
     - the final extraction read a scan input's hold 4.6 ps under the routed repair's own extraction
     - top hold -0.4 ps at FF (``scan_in[1]`` to a verdict register's scan input)
     - top hold +6.6 ps
   * - an SRAM's clock buffer 2 um past the row ends at the halo around its pin edge
     - the buffer was placed on the channel row's end, whose rail is fed only from the channel's one strap pair
     - see the static drop below
     - see the static drop below

Static drop in the slice
------------------------

The cause named at release 1.2 is still the one that sets the slice's drop at 1.1 GHz: a pin channel's rows end in the SRAMs' halos, where the M5 straps that cross the halo join no rail, so the rows are fed from the channel's one strap pair, about 4.5 um from their ends, and strong clock buffers placed at those ends draw their current through that stub.
The SRAMs' clock buffers are placed at their SRAMs' clock pins, so they land on exactly those row ends.

.. list-table:: The slice's own static drop at 1.1 GHz (sign-off's analysis, share 0.8%)
   :header-rows: 1

   * - build
     - VDD
     - VSS
     - worst instance
   * - record 019, buffers at the SRAM pins, port synchronizer by the ready pin
     - 0.47%
     - 0.62%
     - ``clkbuf_sram_3`` at the west end of pin channel 0's top row
   * - buffers 3 um from the pin edge (inside the halo, so still at the row end)
     - 0.46%
     - 0.53%
     - ``clkbuf_sram_7`` at the east end of pin channel 1's top row
   * - release 2.0: buffers 2 um past the row ends, both reset synchronizers in channel 1's top rows
     - 0.68%
     - 0.46%
     - ``clkbuf_sram_7`` and a leaf buffer at the east end of pin channel 1's top row
   * - the same, with the synchronizers' region kept out of the pin channels and clear of the clock pin
     - 0.36%
     - 0.47%
     - a trial build in a folder of its own

The inset moved the SRAMs' buffers off every row end but one: in channel 1 the reset synchronizers' region takes the middle of the top rows, and way 3's buffer is legalized past it to the east end, beside a leaf buffer of the tree.
Keeping that region out of the channel cured it (0.36%), but the nearest rows outside the channel lie 21 um from the reset pin, and the raw reset's flat recovery at slice 3 fell to -7.9 ps, so the release keeps the synchronizers in the channel.
The slice's drop stays inside its share of 0.8%, and the drop through both levels is 2.73% on VDD and 2.07% on VSS (the top 2.05% and 1.61% of its 2.2%), inside 3%; the cause itself is not removed and is listed as open in the README.

Figures
-------

.. list-table:: Release 2.0 against its bounds (sign-off of both levels, ``make targets`` and ``make spare-check`` on the build of commit 4e0b530)
   :header-rows: 1

   * - figure
     - bound
     - release 2.0
   * - setup and hold, each level's sign-off, every mode and corner
     - no violation
     - slice +22.8 ps and +4.8 ps, top +19.3 ps and +4.9 ps
   * - flat setup at SS, ``func`` and ``shift``
     - no violation
     - +3.5 ps (the window's check into ``insert_select``) and +4,637.0 ps
   * - flat hold at FF, both modes
     - no violation
     - +5.4 ps
   * - core insertion at SS with the late derate
     - 595 ps
     - 524.6 ps
   * - skew, SS and FF
     - 100 ps
     - 61.9 ps and 38.6 ps
   * - hold cells, both levels
     - under 10% of cell area, at most 389.05 um2
     - 1,670 cells, 123.4 um2, 1.0%
   * - SLVT cells
     - 28%
     - 0.94%
   * - utilization, flat, spares included
     - 53.0%
     - 52.96%
   * - spare cells, share and reach
     - 1.5% to 2.5%, 25 um
     - slice 1.93% and 21.2 um, top 1.76% and 22.7 um
   * - scan chains
     - balanced, per clock domain
     - 19 core chains of 895 to 896 flops, one fabric chain of 109

Flat, the paths that the plan names read: ``desc<N>_ready`` +46.0 ps, the verdict ports +119.4 ps, the window +3.5 ps, the winner register +13.0 ps, the queue +19.4 ps, and the raw reset to the slices' synchronizers +31.9 ps.
The final DEF digests of this build, the start of the next metal-only change, are ``316ddb95ef51...`` for the slice and ``d74351b12966...`` for the top (SHA-256, full values in the integration notes).

Power at TT from the workload at 0.909 ns is 234.7 mW for the block, of which leakage is 4.82 mW, against 213.4 mW and 4.81 mW at release 1.3; the SRAMs are taken at 3.3, 2.2 and 5.5 mW, so most of the rise is theirs.
The slice's global route after the tree overflows 3,622 times (3,253 at release 1.3), mostly in the band between bank 1's SRAMs; detailed routing closes clean at both levels and the slice meets timing with +22.8 ps at sign-off, so the overflow stays listed in ``signoff/pending`` and is judged harmless for timing.
The DRC deck reads a sample of 36 of the slice's 121 windows a run; the sign-off's run and three more at seeds 2 to 4 (``signoff run --only drc --seed N``) read 65 distinct windows of release 2.0's slice, with no marker beyond the rules that stock blocks break too (``scripts/drc_windows.py``), and the rest stay unread.
Figures rest on the SRAMs' typical-only views and are estimates.
