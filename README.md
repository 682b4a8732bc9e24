# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.0 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored).

![nac_top: slices P0 and P1, the spine with its four profile copies and the queue, and the mirrored P2 and P3](doc/images/nac_top_layout.png)

The picture is the routed top level of run record 013, with wires and the power mesh hidden.

## Release 1.0

Release 1.0 is commit 4c1bcf6.
`make signoff` from a clean checkout of it rebuilt both levels and ended SIGNOFF PASS on `nac_slice` (29 checks) and `nac_top` (30 checks), the record check included, with every own check passed, so the block is signed off, and `signoff run --release` passed on both levels of that build (run record 014).
The hand-off is what `make handoff` writes to `build/handoff/`: both levels' GDS, netlist, SPEF, SDC and DEF, each level's LEF and its Liberty at SS, TT and FF, and the merged block; the integration notes list each file, with the slice budgets, each slice's clock latency, the scan chain table and the bump plan.
After the release the slice bench gained tests for four of the five mutants that survived the slice's own run (record 014).
Open at the release: the slice's global-route overflow (below), three mutants that survive the top's sign-off (one caught by the slice's own bench, which the top's mutant run cannot use, and two that no port shows; test plan, Surviving mutants), figures that rest on the SRAMs' typical-only views and are estimates, and the DRC deck's sampled windows.

## Status

Both levels are routed to GDS at the outline fixed at RTL freeze, 551.448 x 110.16 um for the block (5.0:1) and 106.056 x 100.44 um for the slice, with a coalescing window of 16 entries and the top's core flops spread over all 19 core scan chains (specification, sections Event path, Scan and clock gating, and RTL freeze).
`signoff run`, whole, ends SIGNOFF PASS on `nac_slice` (28 checks) and then on `nac_top` (29 checks), both on commit 373bf4f (run record 013), and the project's own checks all pass: flat timing, insertion and skew, hold buffers, SLVT, utilization and the summed drop (`make targets`), each check's bad inputs, the scan shift flush through every chain, the four-state run on the routed netlists and the read-back of the block's timing views.
One item of the plan stays open in `signoff/pending`, under the project's own key: the slice's global-route overflow, a target of the trial netlist (1,633 after the clock tree, in the bands across the second SRAM bank that every net between the first bank and the logic crosses; detailed routing is clean; three tries in records 004, 009 and 012).
The SRAM timing and power views are typical-only, so every slack, power and drop figure is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, flat through both levels, SS, `func` | no violation | +5.2 ps | `make targets`, record 013 | met |
| hold, flat through both levels, FF, `func` | no violation | +6.5 ps | `make targets`, record 013 | met |
| setup and hold, flat, `shift` | no violation | +4,526 ps at SS, +6.5 ps at FF | `make targets`, record 013 | met |
| setup and hold, each level, SS, TT and FF, both modes | no violation | slice setup +78.2 ps and hold +7.3 ps; top setup +30.9 ps and hold +6.4 ps (the top times each slice by its views) | sign-off, record 013 | met |
| slice budgets in R0 and MY | valid in both | the slice's port budgets hold in its own sign-off, and flat timing through each interface group passes at all four positions (P2 and P3 mirrored), tabled in the integration notes | sign-off, `make targets` and `make budgets`, record 013 | met |
| core insertion delay, SS, late derate | at most 595 ps | 540.3 ps (514.6 ps nominal) | `make targets`, record 013 | met |
| skew over all core flops and SRAM clock pins, both levels | at most 100 ps | 51.8 ps at SS, 37.5 ps at FF | `make targets`, record 013 | met |
| hold buffers | under 10% of cell area | 6.1% (9,261 buffers, both levels) | `make targets`, record 013 | met |
| SLVT cells | at most 28% | 4.1% | `make targets`, record 013 | met |
| static IR drop, per rail, levels added | at most 3% (1% slice, 2% top) | slice 0.37% (VDD) and 0.39% (VSS), top 1.87% and 1.47%: 2.24% and 1.86% added | sign-off and `make targets`, record 013 | met |
| utilization, flat | 53%, fixed at RTL freeze | 53.3% in the frozen outline | `make targets`, record 013 | inside the check's band of 52% to 54%, but 0.3 points over 53% since the window grew to 16 entries (record 013) |
| outline | about 5:1, fixed at RTL freeze | 551.448 x 110.16 um, 5.0:1 | sign-off goals, record 013 | met |
| router violations | none | 0 at both levels | record 013 | met |
| DRC and LVS, sign-off decks | no class of error beyond a stock block's | both levels pass both; the deck reads a sample of windows (36 of the slice's 121, 135 of the top's 672) | sign-off, record 013 | met |
| global-route overflow, `nac_slice` | none (trial netlist) | 1,633 after the clock tree | record 012 | open |
| throughput | 2,000 descriptors per 1,000 cycles | 2,000 | bench `workload`, sign-off of both levels | met |
| latency, handshake to verdict | at most 12 cycles | 10 (9 inner, 10 outer slices) | every bench run | met |
| coalescing window, check and insert in one cycle at 16 entries | no violation at SS | +178.3 ps at placement, +102.4 ps routed | `make window-path`, record 013 | met |
| scan chains | balanced, per clock domain | 19 core chains of 891 to 893 flops, one fabric chain of 109 | floorplan and scan check, scan flush, record 013 | met |
| cells, slice | 24,000 planned, 8,300 corrected | 8,332 at synthesis, 12,048 routed | sign-off, record 013 | met against the corrected size |
| cells, top level without slices | 16,000 planned, about 16,900 corrected at 16 entries | 16,963 at synthesis, 30,276 routed | sign-off, record 013 | met against the corrected size |

The planned sizes were estimates made before any RTL; the first synthesis of the complete design corrected them (specification, section Sizes).
`COALESCE_ENTRIES` is 16, the planned window, which comes nearest the block's planned size, with throughput unchanged.
The flat checks run in the router's timer; OpenSTA gives the same register-to-register slack but counts port budgets from a mean arrival up to 25 ps earlier (record 009).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis of both levels, the slice through routing and its views, placement of the top, the project's floorplan and scan check with its bad inputs, equivalence of the placed slice and of the top's netlist with the RTL, register by register, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views to `build/handoff/` (each level's GDS, netlist, SPEF, SDC and DEF, each level's LEF and its Liberty at SS, TT and FF, and the merged block), runs the sign-off command on the slice and then on the top, and then the project's own checks: `make targets` and `targets-bad` (flat timing, insertion and skew, hold buffers, SLVT, utilization, summed IR drop, clock-path slew), from `tools/simulation.mk` the scan shift flush through every chain of the routed netlists, its bad netlists and the four-state run on the routed netlists, and `make views-compare` and `views-compare-bad` (the block's timing views read back against the routed block at each corner).
It runs outside CI.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `pictures-LEVEL`, `check-floorplan-LEVEL` and `views-LEVEL`, with LEVEL `nac_slice` or `nac_top`, and `handoff`, `window-path` (the coalescing window's worst path), `budgets` (the slice budget tables) and `doc-tables RUN=...` (the integration notes' generated tables, named after their run).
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
| `flow/` | the layout flow, one Tcl script per stage, with each level's floorplan and power grid |
| `scripts/` | the floorplan and scan check, the project's own checks of both levels together (`targets/`), the stage netlist writer and the bump-point writer |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels, with the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the commands of the team's tools |
