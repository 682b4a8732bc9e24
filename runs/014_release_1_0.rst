Release 1.0
===========

Release 1.0 is commit 4c1bcf6, the design of run record 013 with its records and documents.
``make signoff`` from a clean checkout of that commit, with an empty build folder, rebuilt both levels to GDS, wrote the hand-off views and ran the sign-off command and every check of the project's own in 26 minutes on 15 cores (``THREADS=8``, ``SIGNOFF_JOBS=12``)::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared both runs with ``runs/signoff.csv`` of record 013 and passed, so the clean rebuild gave the same layouts and figures.
``make targets`` and ``targets-bad``, the scan flush through all 20 chains and its bad netlists, the four-state run on the routed netlists, and the view comparison and its bad inputs all passed.
The figures of the README's targets table are those of this run and of record 013, which agree.

Release bars
------------

``signoff run --release`` was then run on each level of that build, slice first, each with its own output folder::

    SIGNOFF PASS nac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own bench counts for coverage and mutants.
The slice's own bench reaches 98.7% of lines and 98.5% of branches and catches 27 of 30 mutants over all modules and 16 of 20 in control logic (80%, against a bar of 70%); with the slice bench added, the sign-off run reads 18 of 20.
The top's bench catches 29 of 30 and 18 of 20, and reaches the coverage bar on its own.

Block views
-----------

``make handoff`` writes ``nac_top``'s abstract and its timing views at SS, TT and FF beside the slice's, each corner in a session of its own from the constraints without port drivers, with the slices' views of the same corner.
``make views-compare`` reads each view back in the timer, with the block as one cell, and compares port arcs with the routed block's own timing at that corner (``final.odb`` with its extracted parasitics, the same constraints and no drivers).
Inputs are given as the setup and hold requirement at the first register against the clock port, outputs as the clock-port-to-output delay, late and early.
Differences are view less routed, in ps, from the build of this release:

.. list-table:: Views against the routed block
   :header-rows: 1

   * - arc
     - SS routed
     - SS difference
     - TT difference
     - FF difference
   * - ``desc0_data[0]`` setup, hold
     - -245.06, 345.60
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - ``desc3_valid`` setup, hold
     - -247.72, 351.55
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - ``verdict1_data[0]`` late, early
     - 703.68, 609.16
     - +0.53, -0.26
     - +0.70, -0.16
     - +0.44, -0.11
   * - ``verdict1_data[31]`` late, early
     - 695.63, 604.89
     - +0.58, -0.55
     - +0.51, -0.17
     - +0.48, -0.13
   * - ``ahb_hwdata[0]`` setup, hold (``clk_fabric``)
     - 24.51, 45.87
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - ``ahb_hrdata[0]`` late, early (``clk_fabric``)
     - 300.23, 249.10
     - +0.41, -0.17
     - +0.14, -0.11
     - +0.12, -0.08
   * - ``clk_core`` minimum period
     - 994.83
     - 0.00
     - 0.00
     - 0.00
   * - ``clk_fabric`` minimum period
     - 577.66
     - +4.08
     - +3.65
     - +2.65

Every arc lies within the check's 2 ps, and the views' clock-to-output arcs leave out the block's 5% derates, which the read-back applies as the chip must (integration notes, Hand-off views).
The fabric clock's minimum period comes out up to 4.1 ps longer in the views than in the routed block, with the cause not found, which is pessimistic for the chip and inside the 1% that the check allows a period.
The view's abstract has the outline of the routed die, all 661 signal pins on M5 at their routed edge, its supply pins on the M9 straps alone (92 VDD and 91 VSS) and every layer from M1 to M9 blocked over the outline.
The check fails on each of its three bad inputs: views written with both corners loaded, a fast view written with the slice's slow view, and supply pins left at the die edge.

Open at the release
-------------------

- The slice's global-route overflow, 1,633 after the clock tree, in the bands across the second SRAM bank (record 012), stays in ``signoff/pending`` under the project's own key; detailed routing is clean.
- Mutants that survive the top's sign-off: the lookup's per-way index not loading, which only the slice bench catches and which the top's mutant run cannot reach, since it simulates the top's mutated netlist and not the slice's; the queue SRAM's enable held high and the AHB slave's idle term held true, which no port shows (test plan, Surviving mutants).
- Every slack, power and drop figure rests on the SRAMs' typical-only views and is an estimate.
- The DRC deck reads a sample of windows: 36 of the slice's 121 and 135 of the top's 672.

After the release
-----------------

The slice's own run at the release left five mutants alive (15, 18 and 24 over all modules, 101 and 111 in control logic).
The slice bench then gained checks for four of them (register writes timed against lookups, slot reads across the sweep's write-backs, and the first sweep pass timed to the cycle), and ``signoff run signoff/nac_slice.toml --only design,bench,coverage,mutants`` on commit b549978 read 29 of 30 and 20 of 20, with only mutant 24 left, which changes no port (test plan, Surviving mutants).
The layouts and the release's figures are unchanged by it.
