# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.0 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored).

![nac_top: slices P0 and P1, the spine with its four profile copies and the queue between its cells, and the mirrored P2 and P3](doc/images/nac_top_layout.png)

The picture is the routed top level of run record 017, which release 1.3 keeps, with wires and the power mesh hidden; the grey is the top level's own cells, in the spine, the channels between the slices and the strips along the north and south edges, and the magenta frames are its 44 spare clusters.

## Release 1.3

Release 1.3 is release 1.2's layout with the LLDP punt of policy row 2 (specification, section Port policy): a frame with ethertype 0x88CC is punted beside EAPOL, because a phone announces its voice VLAN by LLDP-MED before it authenticates.
The change was made in the slice's metal layers alone, on release 1.2's final database, by `make eco-lldp` from the RTL and testbench patches of `eco/lldp/`, applied to a copy of the sources (integration notes, section The LLDP change; run record 018).
Thirteen spare gates of two clusters now form the new next-state cone of `read_eapol`; no cell was added, removed, moved or resized, only the change's 34 nets were routed again, on M1 to M3, and the masks that a revision cuts are M1 to M4 with V1 to V3, while V4, M5 and the whole top are unchanged.

![nac_slice after the change: the magenta frames are the 16 spare clusters, the cyan rings the 13 spares that the change used, in clusters 06 and 11 near the descriptor register](doc/images/nac_slice_lldp_layout.png)

The picture is the changed slice of run record 018 (commit 39d9829), drawn as the top's picture is.

Release 1.3 is commit 39d9829.
The sign-off command ran whole with `--record` on all four configurations, SIGNOFF PASS on each: `nac_slice` and `nac_top` on release 1.2's layouts (28 and 29 checks), and `nac_slice_lldp` and `nac_top_lldp` on the changed design (29 and 30 checks, the frozen check among them).
`make signoff` from a clean checkout of commit 39d9829 rebuilt release 1.2's layouts with record 017's digests, built the change on them byte for byte as in the working build, and ended SIGNOFF PASS on all four configurations (29, 30, 30 and 31 checks, the record check included); every own check passed but the targets check's static drop, which fails as at release 1.2 and is listed below.
`signoff run --release` then passed on all four configurations (SIGNOFF PASS, 29, 30, 30 and 31 checks), so release 1.3 is signed off by the sign-off command, with the drop bound open as at release 1.2.

| target | specification, or the release's bound | release 1.3 | release 1.2 | release 1.1 | release 1.0 | state |
|---|---|---|---|---|---|---|
| hold cells, both levels, spares left out | under 10% of cell area; area at most half of release 1.0's (389.05 um2) | the same | 2,336 cells, 164.4 um2, 1.4% | 2,414, 167.3 um2, 1.4% | 9,261 buffers, 778.1 um2, 6.1% | met |
| utilization, flat, in the frozen outline, spares included | 53%, at most 53.0% | the same | 52.70% | 52.36% | 53.28% | met |
| spare cells, each level | 1.5% to 2.5% of the level's own cell area, every cell within 25 um of a cluster | the same; 13 gates of clusters 06 and 11 used, 259 of 272 slice gates left free | slice 1.96%, 21.5 um; top 1.79%, 22.8 um | none | none | met |
| setup, flat through both levels, SS, `func` | no violation, at least +5.2 ps | +15.5 ps | +15.5 ps | +18.6 ps | +5.2 ps | met |
| hold, flat through both levels, FF, `func` | no violation | +5.4 ps | +5.4 ps | +6.0 ps | +6.5 ps | met |
| setup and hold, flat, `shift` | no violation | +4,543.7 ps at SS, +5.4 ps at FF | +4,544.3 ps at SS, +5.4 ps at FF | +4,518.6 ps, +6.0 ps | +4,526 ps, +6.5 ps | met |
| setup and hold, each level, SS, TT and FF, both modes | no violation | slice +45.0 ps and +5.2 ps; top +32.3 ps and +3.0 ps, with the changed slices | slice +45.0 ps and +5.0 ps; top +32.3 ps and +3.0 ps | slice +57.5 and +4.5 ps; top +44.0 and +5.7 ps | slice +78.2 and +7.3 ps; top +30.9 and +6.4 ps | met |
| slice budgets in R0 and MY | valid in both | the same, with the changed slice at all four positions (worst flat setup +44 ps, hold +6 ps, `func`) | the slice's sign-off holds its budgets, and flat timing through every interface group passes at all four positions in both modes at SS and FF (integration notes) | the same | the same | met |
| core insertion delay, SS, late derate | at most 595 ps, and no more than release 1.1's 455.0 ps and 10 ps | 457.0 ps | 457.0 ps (435.3 ps nominal) | 455.0 ps | 540.3 ps | met |
| skew over all core flops and SRAM clock pins, both levels | at most 100 ps, and no more than release 1.1's and 5 ps | 60.1 ps at SS, 39.4 ps at FF | 60.1 ps at SS, 39.4 ps at FF | 58.1 ps, 40.2 ps | 53.8 ps, 37.5 ps | met |
| SLVT cells, spares left out | at most 28%, and no more than release 1.1's 3.00% and 0.5 points | 0.24% | 0.24% | 3.00% | 4.07% | met |
| static IR drop, per rail, levels added | at most 3% (1% slice, 2% top), and no more than release 1.1's and 0.05 points | 2.355% (VDD), 1.792% (VSS), as release 1.2 | 2.355% (VDD), 1.792% (VSS); each level inside its share (slice 0.49% of 1%, top 1.86% of 2%) | 2.15% (VDD), 1.81% (VSS) | 2.24%, 1.86% | open: VDD over release 1.1's bound, inside the specification |
| power at TT, the sign-off's power corner | reported | 213.4 mW in all, leakage 4.81 mW (slice 45.419 mW, 1.036 mW of leakage) | 213.4 mW in all, leakage 4.81 mW (slice 1.036 mW each, top 0.662 mW) | 213.8 mW, leakage 4.83 mW | 214.0 mW, leakage 4.84 mW | estimates |
| outline | about 5:1, fixed at RTL freeze | the same | 551.448 x 110.16 um, 5.0:1 | the same | the same | met |
| router violations | none | 0; the change's 34 nets routed clean on M2 and M3 | 0 at both levels | 0 | 0 | met |
| DRC and LVS, sign-off decks | no class of error beyond a stock block's | both levels pass both, on the deck's sample of windows | both levels pass both, on the deck's sample of windows | both pass; over runs at further seeds the deck read 82 of the slice's 121 windows and 207 of the top's 672, with no marker | both pass | met, with the windows open below |
| global-route overflow, `nac_slice` | none (trial netlist) | not routed again globally; the change routes 34 nets | 3,253 after the clock tree, with the spare clusters in place | 2,134 | 1,633 | open |
| throughput | 2,000 descriptors per 1,000 cycles | 2,000 | 2,000 | 2,000 | 2,000 | met |
| latency, handshake to verdict | at most 12 cycles | 10 | 10 (9 inner, 10 outer slices) | 10 | 10 | met |
| coalescing window, check and insert in one cycle at 16 entries | no violation at SS | the top's layout is release 1.2's | +189.5 ps at placement, +30.2 ps routed | +136.9 ps, +84.6 ps | +178.3 ps, +102.4 ps | met |
| scan chains | balanced, per clock domain | the same | 19 core chains of 891 to 893 flops, one fabric chain of 109; spare flops on none | 19 core chains of 891 to 893 flops, one fabric chain of 109 | the same | met |
| cells, slice, spares left out | 24,000 planned, 8,300 corrected | 8,338 at synthesis; the routed slice is release 1.2's 10,999 cells, 13 spares now used | 8,332 at synthesis, 10,999 routed | 8,332 and 11,020 | 8,332 and 12,048 | met against the corrected size |
| cells, top level without slices, spares left out | 16,000 planned, about 16,900 corrected at 16 entries | the same | 16,963 at synthesis, 28,073 routed | 16,963 and 28,118 | 16,963 and 30,276 | met against the corrected size |

Release 1.3 is held to release 1.2's figures with the same allowances, and the static drop to release 1.1's bound as before.
Figures of release 1.3 are those of `make targets-lldp`, `make spare-check-lldp` and the sign-off runs of run record 018; the SRAM timing and power views are typical-only, so every slack, power and drop figure is an estimate.
The planned sizes were estimates made before any RTL; the first synthesis of the complete design corrected them (specification, section Sizes).
The flat checks run in the router's timer; OpenSTA gives the same register-to-register slack but counts port budgets from a mean arrival up to 25 ps earlier (record 009).

Closed by release 1.3: policy row 2 punts LLDP, shown by the `lldp` runs of both benches on the patched RTL and on the changed netlists (the sign-off's gate-level runs), the routed changed slice proved equal to the patched RTL, and the bench's own run of 66 mutants of the changed comparison.
Open as at release 1.2: the static drop on VDD (2.355%, over release 1.1's bound, pending), the slice's global-route overflow (pending), the DRC windows that the deck's sample leaves out (pending, `tool:`), and the event path's cause.
The frozen check starts from release 1.2's layouts read from their DEFs and written by OpenROAD, because the layout tool's databases have a newer schema than the sign-off reads.
The top bench runs the LLDP stimulus at the end of its `policy` run, since the sign-off takes at most twelve runs of a design's bench.
Two leaf nets lost an M3 to M4 via of their old wiring when they were routed again, so V3 and M4 change; keeping a leaf net's wiring and routing only its new branch was not tried.

## Release 1.2

Release 1.2 adds spare cells to both levels at the RTL, outline, pin places, scan ports and bench of release 1.1, so that a later change of function can be made in the metal layers alone (specification, section Spare cells; integration notes, section Spare cells and metal-only changes).
Each level carries clusters of 17 RVT cells and a tie-low cell, placed after global placement (the flop after the clock tree), fixed and untouchable, within 25 um of every cell: 16 in a slice and 44 at the top, 1.96% and 1.79% of each level's own cell area.
To hold release 1.1's bounds with them, the routed repair now gives SLVT cells back to LVT where the path keeps 30 ps, and balances the slices' clock pins again on the routed tree (run record 017).
Release 1.2 is commit 62ac29a.
`make signoff` from a clean checkout of commit 9bc98d0 (the flow of 62ac29a with records and documents added) rebuilt both levels, byte for byte the same as the first build, and ended SIGNOFF PASS on `nac_slice` (29 checks) and `nac_top` (30 checks), the record check included.
Of the project's own checks in that run, the targets check failed on the static drop bound listed below, and the scan flush's bad inputs stopped on a top case that had lost its effect with the spares in place; that case was mended in commit 700ba01, and the flush, its bad inputs, the spare run and the four-state run then passed on the same build. Every other own check passed.
`signoff run --release` then passed on both levels of that build (SIGNOFF PASS, 29 and 30 checks), so release 1.2 is signed off by the sign-off command, with the drop bound below open.
Release 1.2's final databases are rebuilt byte for byte by `make final` (8 threads, the default) on any later commit, since the flow has not changed; `make eco-lldp` checks their DEFs against run record 017's digests before it builds release 1.3 on them.
Its own sign-off is rebuilt by checking out 62ac29a into a folder of its own and running `make signoff THREADS=8`.

Release 1.2's figures in the targets table above are those of `make targets`, `make spare-check` and the sign-off of run record 017 (commit 62ac29a).

Open: the slice's global-route overflow stays in `signoff/pending` under the project's own key, now read with the spare clusters in place (3,253 after the clock tree against 2,134 at release 1.1, most in the band across the second SRAM bank and the pin channels; detailed routing is clean; three tries in records 004, 009 and 012).
The DRC deck reads a sample of windows: at release 1.1 twelve runs at different seeds read 82 of the slice's 121 windows with no marker and stalled there, while the rest lie on the SRAMs, which have no layout, so not every window of the slice was read (pending, with a reason that starts with `tool:`; the project writes no DRC check of its own to stand in); no further seeds were run for release 1.2.
The event path's cause stands: a third fix, holding the outer event FIFOs' input registers in the spine, filled the spine and read -765.8 ps at global route, so it was dropped, and the path, now +28.0 ps at global route and +15.5 ps routed and flat, moves by tens of ps from one build to the next (record 017).
The static drop on VDD through both levels is 2.355%, inside the specification's 3% and each level's share, but over release 1.1's 2.15% and 0.05 points, because the slice's root clock buffer and an SRAM's clock buffer stand side by side where one strap feeds the rail; three attempts mended the drop only by breaking the skew or insertion bound, so it stays in `signoff/pending` and `make targets` fails on it (record 017).
Skew at SS meets its release bound by 3.0 ps.
Three mutants survive the top's sign-off (one caught by the slice's own bench, which the top's mutant run cannot use, and two that no port shows; test plan, Surviving mutants), and one survives the slice's own run (a sweep index bit inverted outside maintenance cycles, which changes no port).

## Release 1.1

Release 1.1 recovered the area of the hold cells at the RTL, outline, pin places, scan ports and bench of release 1.0 (run records 015 and 016).
It is commit f25b6e1, signed off by a clean-checkout `make signoff` and `signoff run --release` on both levels.
That commit stays buildable: check it out into a folder of its own and run `make signoff THREADS=8`, which rebuilds its layouts with the tools of `tools/`; its sign-off compares against the figures that its own `runs/signoff.csv` holds.

## Release 1.0

Release 1.0 is commit 4c1bcf6, signed off by a clean-checkout `make signoff` and `signoff run --release` on both levels (run record 014).
That commit stays buildable: check it out into a folder of its own and run `make signoff THREADS=8`, which rebuilds its layouts with the tools of `tools/`.
The bench gained tests after it and was locked at commit 13c6af3, so that checkout's lock check would fail against the current lock; its layouts do not depend on the bench.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis of both levels, the slice through routing and its views, placement of the top, the project's floorplan and scan check with its bad inputs and with a spare cluster added, the scan stitch's bad inputs, equivalence of the placed slice and of the top's netlist with the RTL, register by register, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on all four configurations side by side, those of the LLDP change on a copy of the sources with the change's patches applied.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views to `build/handoff/` (each level's GDS, netlist, SPEF, SDC and DEF, each level's LEF and its Liberty at SS, TT and FF, and the merged block), runs the sign-off command on the slice and then on the top, builds the LLDP change on those layouts (`make eco-lldp-handoff`, which also adds the changed views to `build/handoff/`) and runs the sign-off command on its two configurations, then the change's own checks (`make eco-lldp-checks`: the base's, the cone's and the register comparison's bad inputs, the changed path, the slice budgets with the changed slice, the routed changed slice's equivalence with the patched RTL and its bad cases, the spare check with the list of used spares and its bad inputs, the scan flush and four-state run on the changed netlists, the bench's mutant run of the changed comparison, the floorplan and scan check and `make targets-lldp`), and then release 1.2's own checks: `make targets` and `targets-bad` (flat timing, insertion and skew, hold buffers, SLVT, utilization, spare area and reach, summed IR drop, clock-path slew, each also against release 1.1's figures where release 1.2 bounds it), from `tools/simulation.mk` the scan shift flush through every chain of the routed netlists, its bad netlists, a run with a spare cluster added and the four-state run on the routed netlists, from `tools/equivalence.mk` the routed netlists' equivalence, `make views-compare` and `views-compare-bad` (the block's timing views read back against the routed block at each corner), `make spare-check` and `spare-check-bad` (every spare present, unmoved, tied and unloaded, with each level's spare area and reach), and the floorplan and scan check on the final databases.
It runs outside CI.

The change alone: `make eco-lldp` (base check, patched copy, synthesis, register comparison, cone, spares, connections, routing, final database, GDS and views), `eco-lldp-handoff`, `eco-lldp-checks`, `eco-lldp-picture` and `eco-lldp-tables RUN=...`.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `pictures-LEVEL`, `check-floorplan-LEVEL` and `views-LEVEL`, with LEVEL `nac_slice` or `nac_top`, and `handoff`, `window-path` (the coalescing window's worst path), `budgets` (the slice budget tables) `doc-tables RUN=...` (the integration notes' generated tables, the spare cluster table among them, named after their run) and `census CENSUS_RUN=...` (the hold-buffer census of the routed block, with `census-bad`).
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
| `tb/` | the self-checking testbench, its reference model and test plan |
| `tests/` | the unknown-value simulation, the scan shift flush, and the bad inputs of the project's own checks |
| `constraints/` | SDC by level, with the mode from the sign-off run or the flow |
| `flow/` | the layout flow, one Tcl script per stage, with each level's floorplan and power grid, and in `flow/eco/` the layout steps of a metal-only change |
| `scripts/` | the floorplan and scan check, the project's own checks of both levels together (`targets/`, with the figures of release 1.1 and 1.2 that later releases are held against), the spare check and the spare cluster table, the hold-buffer census (`census/`), the count of DRC windows read over several seeds, the stage netlist writer, the bump-point writer, and in `scripts/eco/` the steps of a metal-only change that need no layout tool (copy and patch, cone, spare choice, splice, base digests, tables) |
| `eco/` | metal-only changes: `eco/lldp/` holds release 1.3's RTL and testbench patches, its list of changed registers, the base's digests and its make include |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels and of the LLDP change, with the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the commands of the team's tools |
