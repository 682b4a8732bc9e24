# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.1 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored), in the outline and with the pins of releases 1.0 to 1.3, which ran at 1.0 GHz.

![nac_top: slices P0 and P1, the spine with its four profile copies and the queue between its cells, and the mirrored P2 and P3](doc/images/nac_top_layout.png)

The picture is the routed top level of release 2.0 (run record 020, commit 4e0b530), with wires and the power mesh hidden; the grey is the top level's own cells, in the spine, the channels between the slices and the strips along the north and south edges, and the magenta frames are its 44 spare clusters.

## Release 2.0

Release 2.0 is the same block for a switch whose core runs at 1.1 GHz (0.909 ns at SS, 0.63 V, 100 C), a new layout of every layer in the frozen outline (551.448 x 110.16 um) with release 1.3's pin places and macro places, so the chip's floorplan does not change around it.
The LLDP punt of policy row 2, which release 1.3 made in the slice's metal, is part of the RTL; every other function, the memories, the ports, the register map, the reset behaviour and the latency of 9 and 10 cycles stay as they were.
To meet the new period inside the existing stages, the arbiter registers its decision a cycle before the winner, the coalescing window and the queue take every checked event where that is unseen so the check reaches no clock-gate or memory enable, and `desc<N>_ready` comes from a register by the south pins with a reset synchronizer of its own (specification, section Changes after RTL freeze; run record 019).
Release 2.0's RTL is frozen at commit 4d28f1b (run record 019).
Both reset synchronizers of a slice stand by its reset pin, the verdict registers in the north strip under their pins, and every pin is placed from a table of release 1.3's final layout.

Release 2.0's layout is commit 4e0b530, built at 8 threads.
The sign-off command ran whole with `--record` on both levels of that build, SIGNOFF PASS on each (28 checks on `nac_slice`, 29 on `nac_top`; run record 020).
`make signoff` from a clean checkout of commit 7648733 (the flow of 4e0b530 with records and documents added), with an empty home folder and 8 threads, rebuilt both levels byte for byte (the final DEF digests of the integration notes), ended SIGNOFF PASS on `nac_slice` (28 checks) and `nac_top` (29 checks), the record check included, and every own check passed, in 51 minutes.
`signoff run --release` then passed on both levels of the same layouts in the working checkout (SIGNOFF PASS, 29 checks on `nac_slice` and 30 on `nac_top`, the lock included), so release 2.0 is signed off by the sign-off command.

| target | specification, or release 2.0's bound | release 2.0 | release 1.3 (1.0 GHz) | state |
|---|---|---|---|---|
| core clock | 1.1 GHz at SS (0.909 ns) | 0.909 ns in `func`, 10 ns in `shift` | 1.0 ns | met |
| setup, flat through both levels, SS | no violation | +3.5 ps in `func`, +4,637.0 ps in `shift` | +15.5 ps | met |
| hold, flat through both levels, FF | no violation | +5.4 ps in both modes | +5.4 ps | met |
| setup and hold, each level's sign-off, SS, TT and FF, both modes | no violation | slice +22.8 ps and +4.8 ps; top +19.3 ps and +4.9 ps | slice +45.0 and +5.2 ps; top +32.3 and +3.0 ps | met |
| slice budgets in R0 and MY | valid at all four positions | flat timing through every interface group at every position passes (integration notes, section Slice budgets) | the same | met |
| core insertion delay, SS, late derate | at most 595 ps | 524.6 ps (499.6 ps nominal) | 457.0 ps | met |
| skew over all core flops and SRAM clock pins, both levels | at most 100 ps | 61.9 ps at SS, 38.6 ps at FF | 60.1 ps at SS, 39.4 ps at FF | met |
| hold cells, both levels, spares left out | under 10% of cell area, at most 389.05 um2 (release 1.1's bound) | 1,670 cells, 123.4 um2, 1.0% | 2,336 cells, 164.4 um2, 1.4% | met |
| SLVT cells, spares left out | at most 28% | 0.94% | 0.24% | met |
| static IR drop per rail, levels added | at most 3%, 0.8% in the slice and 2.2% at the top | 2.73% (VDD), 2.07% (VSS); slice 0.68% and 0.46%, top 2.05% and 1.61% | 2.355% (VDD), 1.792% (VSS) at 1.0 GHz, with shares of 1% and 2% | met |
| power at TT, the sign-off's power corner | reported | 234.7 mW in all, leakage 4.82 mW (slice 49.9 mW, 1.04 mW of leakage) | 213.4 mW, leakage 4.81 mW | estimates |
| utilization, flat, in the frozen outline, spares included | at most 53.0% | 52.96% | 52.70% | met |
| spare cells, each level | 1.5% to 2.5% of the level's own cell area, every cell within 25 um of a cluster | slice 1.93%, 21.2 um; top 1.76%, 22.7 um | slice 1.96%, 21.5 um; top 1.79%, 22.8 um | met |
| outline, pins and macros | release 1.3's | the same outline, every pin at release 1.3's place (floorplan check), macros in the same places | | met |
| router violations | none | 0 at both levels | 0 | met |
| DRC and LVS, sign-off decks | no class of error beyond a stock block's | both levels pass both, on the deck's sample of windows | the same | met, with the windows open below |
| global-route overflow, `nac_slice` | none | 3,622 after the clock tree | 3,253 | open |
| global-route overflow, `nac_top` | none | 117 after the clock tree, 915 after the repair's incremental route (run record 021) | not read | open |
| throughput | 2,000 descriptors per 1,000 cycles (2.2 G descriptors/s) | 2,000 | 2,000 | met |
| latency, handshake to verdict | at most 12 cycles | 10 (9 inner, 10 outer slices) | 10 | met |
| coalescing window, check and insert in one cycle at 16 entries | no violation at SS | +3.5 ps flat, no clock-gate enable among its endpoints | +30.2 ps routed at 1.0 GHz | met |
| scan chains | balanced, per clock domain | 19 core chains of 895 to 896 flops, one fabric chain of 109; spare flops on none | 19 core chains of 891 to 893 flops, one fabric chain of 109 | met |
| cells, slice, spares left out | 24,000 planned, 8,300 corrected | 8,405 at synthesis, 11,092 routed | 8,338 and 10,999 | met against the corrected size |
| cells, top level without slices, spares left out | 16,000 planned, about 16,900 corrected | 17,146 at synthesis, 28,278 routed | 16,963 and 28,073 | met against the corrected size |

Figures of release 2.0 are those of run record 020, commit 4e0b530: the sign-off runs, `make targets` and `make spare-check` on that build.
The SRAM timing and power views are typical-only, so every slack, power and drop figure is an estimate.
The flat checks run in the router's timer (run record 009).
Releases 1.2, 1.1 and 1.0 stand in brief below; their full tables are in their own commits' READMEs.

Open in release 2.0:

- The slice's global-route overflow, 3,622 after the clock tree (3,253 at release 1.3), most in the band between bank 1's SRAMs; detailed routing is clean and the slice meets timing, so it stays in `signoff/pending` under the project's own key.
- The top's global route also overflows, 117 times after the clock tree, 112 of them in the north strip over the inner slices' ends beside the spine, where the spine's registers and repair buffers spill into the strip (run record 021); it stays in `signoff/pending` under the project's own key.
- The DRC deck reads a sample of 36 of the slice's 121 windows a run; four runs at seeds 1 to 4 read 65 distinct windows of release 2.0's slice with no marker beyond the stock rules, and no run can be asked for the rest (pending, with a reason that starts with `tool:`; the project writes no DRC check of its own to stand in).
- The cause of the slice's static drop at the pin channels' row ends is not removed: the SRAMs' clock buffers now stand past the row ends, but the reset synchronizers' region in channel 1's top rows pushes way 3's buffer back to one; the drop, 0.68% of the slice's 0.8%, is inside its share, and keeping the region out of the channel (0.36%) broke the raw reset's bound by 7.9 ps (record 020).
- Margins are thin: flat setup at SS is +3.5 ps, on the window's check into its insertion pointer, with the winner register and the queue within 20 ps, and the flat utilization is 52.96% against 53.0%, about 24 um2 of room.
- Four mutants survive the sign-off's draw, each of them listed before: the sweep's index bit that no port shows (slice), and at the top the queue memory's enable held high, the lookup's read index held (answered by the slice bench, which the top's mutant run cannot use) and the AHB slave's idle term (test plan, section Surviving mutants).

## Release 1.3 and earlier

Release 1.3 (commit 39d9829, run record 018) is release 1.2's layout at 1.0 GHz with the LLDP punt made in the slice's metal layers from 13 spare gates; it was signed off by a clean-checkout `make signoff` and `signoff run --release` on all four of its configurations.
Release 1.2 (commit 62ac29a, record 017) added the spare clusters, release 1.1 (commit f25b6e1, record 016) took the hold cells from 778.1 to 167.3 um2, and release 1.0 (commit 4c1bcf6, record 014) was the first sign-off.
Each of these commits stays buildable: check it out into a folder of its own and run `make signoff THREADS=8`, which rebuilds its layouts with the tools of `tools/`.
Their lock checks now fail against release 2.0's lock, whose limits and bench are those of the new clock, as release 1.0's already did against release 1.1's.
Release 1.3's base layouts are reproduced exactly from commit 39d9829 at 8 threads (record 017's DEF digests; run record 019 rebuilt them to take the pin table).

The metal-only change scripts (`flow/eco/`, `scripts/eco/`) last ran on release 1.2's layout for release 1.3; each change brings its own make rules, and the next one starts from release 2.0's final databases, rebuilt at 8 threads with the DEF digests that run record 020 gives.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis of both levels, the slice through routing and its views, placement of the top, the project's floorplan and scan check with its bad inputs (a pin moved from the release table among them) and with a spare cluster added, the scan stitch's bad inputs, equivalence of the placed slice and of the top's netlist with the RTL, register by register, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, with the extra benches of the event path, the descriptor ports at a core reset and the port owners.

`make signoff` rebuilds both levels from a clean checkout to GDS at 8 threads, writes the hand-off views to `build/handoff/` (each level's GDS, netlist, SPEF, SDC and DEF, each level's LEF and its Liberty at SS, TT and FF, and the merged block), runs the sign-off command on the slice and then on the top, and then the project's own checks: `make targets` and `targets-bad` (flat timing in both modes at SS and FF, insertion and skew, hold cells, SLVT, utilization, spare area and reach, IR drop summed through both levels and each level's share, clock-path slew), from `tools/simulation.mk` the scan shift flush through every chain of the routed netlists, its bad netlists, a run with a spare cluster added and the four-state run on the routed netlists, from `tools/equivalence.mk` the routed netlists' equivalence, `make views-compare` and `views-compare-bad` (the block's timing views read back against the routed block at each corner), `make spare-check` and `spare-check-bad`, and the floorplan and scan check on the final databases.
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
| `tb/` | the self-checking testbench, its reference model and test plan (locked), and benches of their own for the event path (`tb/event/`), the descriptor ports and port owners (`tb/port/`, `tb/slice_port/`) |
| `tests/` | the unknown-value simulation, the scan shift flush, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level, with the mode from the sign-off run or the flow |
| `flow/` | the layout flow, one Tcl script per stage, with each level's floorplan, power grid and pin table, and in `flow/eco/` the layout steps of a metal-only change |
| `scripts/` | the floorplan and scan check, the project's own checks of both levels together (`targets/`, with release 2.0's bounds and the figures of earlier releases), the spare check and the spare cluster table, the hold-buffer census (`census/`), the pin table writer, the unit slack table, the count of DRC windows read over several seeds, the stage netlist writer, the bump-point writer, and in `scripts/eco/` the steps of a metal-only change that need no layout tool |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels, with the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the commands of the team's tools |
