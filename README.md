# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.1 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored), in the outline and with the pins of releases 1.0 to 2.0.

![nac_top: slices P0 and P1, the spine with its four profile copies and the queue between its cells, and the mirrored P2 and P3](doc/images/nac_top_layout.png)

The picture is the routed top level of release 2.1.1 (run record 024, layout of commit b882581), with wires and the power mesh hidden; the grey is the top level's own cells, in the spine, the channels between the slices and the strips along the north and south edges, and the magenta frames are its 44 spare clusters.

## Release 2.1.1

Release 2.1.1 is release 2.1 with the AHB-Lite slave mended for the first fabric cycles after a fabric reset.
On a bus shared with other slaves, release 2.1 lost a transfer taken on the first two fabric edges after `rst_fabric_n` rose and answered it OKAY, and held IDLEs with wait states.
The slave's bus side now resets from the pin itself and takes every address phase from the first edge after the release, IDLE and BUSY get a zero-wait OKAY there, and a transfer taken while the core domain is still in reset ends with ERROR (specification, section Resets; interface manual, section Where requests meet; run record 024).
The slice is release 2.1's, unchanged to its final DEF.
The top was laid out again in the same outline, pins and macro places, with a soft placement blockage over the rows above the queue, without which the nets that cross the spine there overflowed the global route six times.

Release 2.1.1's layout is commit b882581, built at 8 threads.
The sign-off command ran whole on both levels of that build, slice first and the top with `--record`, SIGNOFF PASS on each (29 checks on `nac_slice`, the record included, and 29 on `nac_top`; run record 024), and the project's targets, floorplan and spare checks passed on it.
`make signoff` from a clean checkout of commit 367cc62 (the flow of b882581 with the records and documents added), with an empty home folder and 8 threads, rebuilt both levels byte for byte (the final DEF digests of the integration notes), ended SIGNOFF PASS on `nac_slice` (28 checks) and `nac_top` (29 checks), the record check included, and every own check passed, in 73 minutes, so release 2.1.1 is signed off by the sign-off command.
`signoff run --release` then passed on both levels of the same layouts in the working checkout (SIGNOFF PASS, 29 checks on `nac_slice` and 30 on `nac_top`, the lock included).

| target | specification, or release 2.0's bound | release 2.1.1 | release 2.1 | state |
|---|---|---|---|---|
| core clock | 1.1 GHz at SS (0.909 ns) | 0.909 ns in `func`, 10 ns in `shift` | the same | met |
| AHB-Lite slave after a fabric reset, on a shared bus | every address phase taken from the first edge after the release; IDLE and BUSY zero-wait | the AHB-Lite bench's seven runs pass on the RTL, in Verilator (the sign-off's coverage and mutant runs) and in the four-state simulator; they were not run on the netlists | transfers taken at e1 and e2 lost with OKAY, IDLEs held until e7 | met |
| global-route overflow after the clock tree, router settings of release 2.0 | none | 0 in `nac_slice`, 0 in `nac_top` | 0 and 0 | met |
| setup, flat through both levels, SS | no violation | +32.5 ps in `func`, +4,674.3 ps in `shift` | +30.4 ps, +4,679.8 ps | met |
| hold, flat through both levels, FF | no violation | +6.2 ps in both modes | +7.0 ps | met |
| setup and hold, each level's sign-off, SS, TT and FF, both modes | no violation | slice +56.6 ps and +5.8 ps; top +47.1 ps and +5.8 ps | slice the same; top +37.2 and +5.3 ps | met |
| raw reset's recovery, flat, every slice | no violation | +63.6 ps at the worst slice (slice 3's port synchronizer) | +208.9 ps | met |
| slice budgets in R0 and MY | valid at all four positions | flat timing through every interface group at every position passes (integration notes, section Slice budgets) | the same | met |
| core insertion delay, SS, late derate | at most 595 ps | 445.1 ps (423.9 ps nominal) | 422.0 ps (401.9 ps) | met |
| skew over all core flops and SRAM clock pins, both levels | at most 100 ps | 46.0 ps at SS, 30.7 ps at FF (the larger of the late and early spreads) | 43.3 ps, 30.0 ps | met |
| hold cells, both levels, spares left out | under 10% of cell area, at most 389.05 um2 | 2,351 cells, 184.3 um2, 1.6% | 2,299 cells, 181.8 um2, 1.5% | met |
| SLVT cells, spares left out | at most 28% | 0.01% | 0.02% | met |
| static IR drop per rail, levels added | at most 3%, 0.8% in the slice and 2.2% at the top | 2.29% (VDD), 1.87% (VSS); slice 0.25% and 0.27%, top 2.04% and 1.60% | 2.29% (VDD), 1.87% (VSS); top 2.04% and 1.60% | met |
| the slice's worst drop | not at a row end of the pin channel | way 1's SRAM clock buffer in the logic region's top row (VDD), a leaf buffer in the east strip (VSS) | the same | met |
| power at TT, the sign-off's power corner | reported | 233.7 mW in all, leakage 4.80 mW (slice 49.7 mW, 1.03 mW of leakage) | 233.6 mW, leakage 4.80 mW | estimates |
| utilization, flat, in the frozen outline, spares included | at most 53.0% | 52.25% | 52.29% | met |
| spare cells, each level | 1.5% to 2.5% of the level's own cell area, every cell within 25 um of a cluster | slice 2.27% (18 clusters), 22.4 um; top 1.81%, 22.8 um | slice the same; top 1.80%, 22.8 um | met |
| outline, pins and macros | release 1.3's outline and pins, release 2.0's top macro places | the same outline, every pin at release 1.3's place (floorplan check), the top's macros in their places | the same | met |
| router violations | none | 0 at both levels | 0 | met |
| DRC and LVS, sign-off decks | no class of error beyond a stock block's | both levels pass both, on the deck's sample of windows | the same | met, with the windows open below |
| throughput | 2,000 descriptors per 1,000 cycles (2.2 G descriptors/s) | 2,000 | 2,000 | met |
| latency, handshake to verdict | at most 12 cycles | 10 (9 inner, 10 outer slices) | 10 | met |
| coalescing window, check and insert in one cycle at 16 entries | no violation at SS | +32.5 ps routed, no clock-gate enable among its endpoints | +35.4 ps | met |
| scan chains | balanced, per clock domain | 19 core chains of 895 to 896 flops, one fabric chain of 109; spare flops on none | the same | met |
| cells, slice, spares left out | 24,000 planned, 8,300 corrected | 8,405 at synthesis, 10,335 routed | the same | met against the corrected size |
| cells, top level without slices, spares left out | 16,000 planned, about 16,900 corrected | 17,206 at synthesis, 27,185 routed | 17,146 and 27,054 | met against the corrected size |

Figures of release 2.1.1 are those of run record 024, layout of commit b882581: the sign-off runs, `make targets`, `make window-path` and `make spare-check` on that build.
The SRAM timing and power views are typical-only, so every slack, power and drop figure is an estimate.
The flat checks run in the router's timer (run record 009).

Open in release 2.1.1:

- The DRC deck reads a sample of 36 of the slice's 121 windows a run; the sign-off's runs of release 2.1's slice at seeds 1 to 4 read 61 distinct windows with no marker beyond the stock rules, and no run can be asked for the rest (pending, with a reason that starts with `tool:`; the project writes no DRC check of its own to stand in). The top's deck run reads 135 of its 672 windows.
- Four mutants survive the sign-off's draw, each of the same kind as before: the sweep's index bit that no port shows (slice, 24), and at the top the queue memory's enable held high (30), the lookup's read index held (96, answered by the slice bench, which the top's mutant run cannot use) and the AHB slave's idle term in its accept condition (109) (test plan, section Surviving mutants).
- No SRAM is clocked ahead of its leaf in the slice, because one level up would clock it before the slice's earliest flop; the SRAM inputs' hold is closed by buffers instead (run record 023).
- The top's clock tree comes out about 22 ps later at every sink than release 2.1's, because the tree builder took the trunk's second level through the channels at mid-height, and the raw core reset's flat recovery at slice 3 fell from +208.9 to +63.6 ps with the later clock and a longer chain of repair buffers; both are met (run record 024).
- The top's tightest spot at global route, at the queue's pin edge, is filled to 99% of what detailed routing can fill (run record 024).

## Release 2.1

Release 2.1 (layout of commit 34b4b40, run records 021 to 023) kept release 2.0's RTL, limits and bench and gave the slice a new floorplan: the timer banks face each other across one pin channel and the session ways face the logic region from both of its sides, and at the top soft placement blockages keep the spine's logic out of the strips over the slices.
Both levels then routed globally after the tree with no overflow, where release 2.0 had overflowed 3,622 times in the slice and 117 times at the top.
A clean-checkout `make signoff` of commit facfa4f rebuilt both levels byte for byte and ended SIGNOFF PASS on both, every own check passed, and `signoff run --release` passed on both levels.
Release 2.1's top is rebuilt exactly from commit 60ab0f4 at 8 threads (final DEF `87da0a25248c...`, as its record gives).

## Release 2.0 and earlier

Release 2.0 (commit 4e0b530, run records 019 and 020) ran the block at 1.1 GHz for the first time, with the LLDP punt in the RTL and the RTL fixes of its new period, on release 1.3's floorplan; it was signed off by a clean-checkout `make signoff` and `signoff run --release`.
Release 1.3 (commit 39d9829, record 018) made the LLDP punt in the slice's metal layers from 13 spare gates, release 1.2 (commit 62ac29a, record 017) added the spare clusters, release 1.1 (commit f25b6e1, record 016) took the hold cells from 778.1 to 167.3 um2, and release 1.0 (commit 4c1bcf6, record 014) was the first sign-off, all at 1.0 GHz.
Each of these commits stays buildable: check it out into a folder of its own and run `make signoff THREADS=8`, which rebuilds its layouts with the tools of `tools/`.
Their lock checks now fail against the current lock wherever its limits or bench changed (releases 1.3 and earlier, whose clock was 1.0 GHz); release 2.0 shares release 2.1's lock.
Release 2.0's final DEFs are reproduced exactly from commit 4e0b530 at 8 threads, with the digests that run record 020 gives.

The metal-only change scripts (`flow/eco/`, `scripts/eco/`) stay in the tree outside the build and CI; they ran with the make rules of commit 39d9829 (release 1.3), on release 1.2's layout. Each change brings its own make rules, and the next one starts from release 2.1.1's final databases, rebuilt at 8 threads with the DEF digests that the integration notes give.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis of both levels, the slice through routing and its views, placement of the top, the project's floorplan and scan check with its bad inputs (a pin moved from the release table, a pair of session ways facing away from the logic region and a widened pin channel among them) and with a spare cluster added, the scan stitch's bad inputs, equivalence of the placed slice and of the top's netlist with the RTL, register by register, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, with the extra benches of the event path, the descriptor ports at a core reset, the port owners, and the AHB-Lite slave on a shared bus around both resets.

`make signoff` rebuilds both levels from a clean checkout to GDS at 8 threads, writes the hand-off views to `build/handoff/` (each level's GDS, netlist, SPEF, SDC and DEF, each level's LEF and its Liberty at SS, TT and FF, and the merged block), runs the sign-off command on the slice and then on the top, and then the project's own checks: `make targets` and `targets-bad` (flat timing in both modes at SS and FF, insertion and skew, hold cells, SLVT, utilization, spare area and reach, IR drop summed through both levels and each level's share, the place of the slice's worst drop, the global-route overflow of both levels, clock-path slew), from `tools/simulation.mk` the scan shift flush through every chain of the routed netlists, its bad netlists, a run with a spare cluster added and the four-state run on the routed netlists, from `tools/equivalence.mk` the routed netlists' equivalence, `make views-compare` and `views-compare-bad` (the block's timing views read back against the routed block at each corner), `make spare-check` and `spare-check-bad`, and the floorplan and scan check on the final databases.
It runs outside CI.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `pictures-LEVEL`, `check-floorplan-LEVEL` and `views-LEVEL`, with LEVEL `nac_slice` or `nac_top`, and `handoff`, `window-path` (the coalescing window's worst path), `budgets` (the slice budget tables), `doc-tables RUN=...` (the integration notes' generated tables, named after their run) and `census CENSUS_RUN=...` (the hold-buffer census of the routed block, with `census-bad`).
Every stage report ends in a table of the worst setup path of each unit with its cause (`build/LEVEL/reports/STAGE_units.txt`).
A stage reruns when the content of its inputs changes.
Build products go to `build/`, which is not part of the repository.

The project needs the installed `signoff` command (its sign-off), OpenROAD, OpenSTA, Yosys, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
Synthesis, place and route, simulation and equivalence run on the team's tools; the Tools page in `tools/` names them with their versions and the step each runs.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface manual, the integration notes and the design review |
| `rtl/` | SystemVerilog: `nac_top` and the spine in `rtl/spine/`, the slice in `rtl/slice/`, wrappers in `rtl/common/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench, its reference model and test plan (locked), and benches of their own for the event path (`tb/event/`), the descriptor ports and port owners (`tb/port/`, `tb/slice_port/`) and the AHB-Lite slave around both resets (`tb/ahb/`) |
| `tests/` | the unknown-value simulation, the scan shift flush, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level, with the mode from the sign-off run or the flow |
| `flow/` | the layout flow, one Tcl script per stage, with each level's floorplan, power grid and pin table, and in `flow/eco/` the layout steps of a metal-only change |
| `scripts/` | the floorplan and scan check, the project's own checks of both levels together (`targets/`, with release 2.0's bounds and the figures of earlier releases), the spare check and the spare cluster table, the hold-buffer census (`census/`), the pin table writer, the unit slack table, the count of nets across each SRAM column with the overflow by region, the count of DRC windows read over several seeds, the stage netlist writer, the bump-point writer, and in `scripts/eco/` the steps of a metal-only change that need no layout tool |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels, with the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the commands of the team's tools |
