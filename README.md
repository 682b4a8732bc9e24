# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.0 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored).

![nac_top: slices P0 and P1, the spine with its four profile copies and the queue, and the mirrored P2 and P3](doc/images/nac_top_layout.png)

The picture is the routed top level of run record 012, with wires and the power mesh hidden.

## Status

Both levels are routed to GDS at the frozen outline, 551.4 x 110.2 um (5.0:1), and the RTL is frozen (specification, section Floorplan).
`signoff run`, whole, ends SIGNOFF PASS on `nac_slice` (27 checks) and then on `nac_top` (29 checks), both on commit 0809123 (run record 012), and the project's own checks all pass: flat timing, insertion and skew, hold buffers, SLVT, utilization and the summed drop (`make targets`), each check's bad inputs, the scan shift flush through every chain and the four-state run on the routed netlists.
`make signoff` from a clean checkout of commit c22c5ba then rebuilt both levels to the same figures and ended SIGNOFF PASS on both (28 and 30 checks, the record check included) with every own check passed, so the block is signed off.
One item of the plan stays open in `signoff/pending`, under the project's own key: the slice's global-route overflow, a target of the trial netlist (1,633 after the clock tree; detailed routing is clean).
The SRAM timing and power views are typical-only, so every slack, power and drop figure is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, flat through both levels, SS, `func` | no violation | +61.8 ps | `make targets`, record 012 | met |
| hold, flat through both levels, FF, `func` | no violation | +8.6 ps | `make targets`, record 012 | met |
| setup and hold, flat, `shift` | no violation | +4,562 ps at SS, +8.6 ps at FF | `make targets`, record 012 | met |
| setup and hold, each level, SS, TT and FF, both modes | no violation | slice setup +108.1 ps and hold +10.4 ps; top setup +104.4 ps and hold +7.7 ps (the top times each slice by its views) | sign-off, record 012 | met |
| slice budgets in R0 and MY | valid in both | the slice's port budgets hold in its own sign-off, and flat timing through P0 to P3 (P2 and P3 mirrored) passes | sign-off and `make targets`, record 012 | met |
| core insertion delay, SS, late derate | at most 595 ps | 452.3 ps | `make targets`, record 012 | met |
| skew over all core flops and SRAM clock pins, both levels | at most 100 ps | 66.1 ps at SS, 45.9 ps at FF | `make targets`, record 012 | met |
| slice insertion and spread, SS, nominal | budgets 280 ps and 40 ps | 250.4 ps latest, 28.4 ps spread | slice final report, record 012 | met |
| hold buffers | under 10% of cell area | 5.3% (7,509 buffers, both levels) | `make targets`, record 012 | met |
| SLVT cells | at most 28% | 2.4% | `make targets`, record 012 | met |
| static IR drop, per rail, levels added | at most 3% (1% slice, 2% top) | slice 0.36% (VDD) and 0.40% (VSS), top 1.87% and 1.47%: 2.23% and 1.86% added | sign-off and `make targets`, record 012 | met |
| utilization, flat | 53%, fixed at RTL freeze | 52.3% | `make targets`, record 012 | met |
| outline | about 5:1 | 551.4 x 110.2 um, 5.0:1 | record 009 | met |
| router violations | none | 0 at both levels | records 009 to 012 | met |
| DRC and LVS, sign-off decks | no class of error beyond a stock block's | both levels pass both; the deck reads a sample of windows (36 of the slice's 110, 135 of the top's 672), and a second top run with another draw passed on the layout of record 011 | sign-off, records 011 and 012 | met |
| global-route overflow, `nac_slice` | none (trial netlist) | 1,633 after the clock tree | record 012 | open |
| throughput | 2,000 descriptors per 1,000 cycles | 2,000 | bench `workload`, sign-off of both levels | met |
| latency, handshake to verdict | at most 12 cycles | 10 (9 inner, 10 outer slices) | every bench run | met |
| cells, slice | 24,000 planned | 8,332 at synthesis, 11,973 routed | sign-off, records 001 and 012 | a third of the estimate, see record 001 |
| cells, top level without slices | 16,000 planned | 15,787 at synthesis, 25,737 routed | sign-off, record 012 | met |

`COALESCE_ENTRIES` is 8, which comes nearest the top level's estimate (16,018 cells at 8 entries, 16,521 at 12 and 16,959 at 16 at the trial netlist), with throughput unchanged.
The flat checks run in the router's timer; OpenSTA gives the same register-to-register slack but counts port budgets from a mean arrival up to 25 ps earlier (record 009).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis of both levels, the slice through routing and its views, placement of the top, the project's floorplan and scan check with its bad inputs, equivalence of the placed slice and of the top's netlist with the RTL, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views to `build/handoff/` (each level's GDS, netlist, SPEF, SDC and DEF, the slice's LEF and its Liberty at SS, TT and FF, and the merged block), runs the sign-off command on the slice and then on the top, and then the project's own checks: `make targets` and `targets-bad` (flat timing, insertion and skew, hold buffers, SLVT, utilization, summed IR drop, clock-path slew) and, from `tools/simulation.mk`, the scan shift flush through every chain of the routed netlists, its bad netlists, and the four-state run on the routed netlists.
It took 22 minutes on 15 cores for commit c22c5ba, most of it the two sign-off runs, and runs outside CI.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `final-LEVEL`, `pictures-LEVEL`, `check-floorplan-LEVEL`, `views-nac_slice` and `handoff`, with LEVEL `nac_slice` or `nac_top`.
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
