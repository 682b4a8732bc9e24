# mitella-nac

mitella-nac is the 802.1X port-authorization enforcement unit of a 48-port multi-gig access switch.
Every ingress descriptor passes through one of four port-group slices, which checks its source MAC and port against its 1,024 sessions of the table, applies the port's control and host mode, and returns forward, drop or punt with a VLAN profile.
The top level turns each slice's result into a verdict through a VLAN profile table, collects reauthentication, expiry and new-host events into a 256-entry punt queue, and serves a 32-bit AHB-Lite slave on the fabric clock.
It is built on ASAP7 at 1.0 GHz as `nac_top` with four hardened copies of `nac_slice` (P2 and P3 mirrored).

![nac_top after global route: slices P0 and P1, the spine with its five SRAMs, P2 and P3](doc/images/nac_top_layout.png)

The picture is the top level at global route, from run record 006.

## Status

The design is at its trial netlist: specified, modelled, tested, synthesized and placed at full size at both levels, through global route.
A first clock tree of the slice exists as a stage of its own (run record 005: insertion 281.7 ps against 280, skew about 50 ps against 40); the top's tree, detailed routing, GDS and a whole sign-off run are not done, so nothing is signed off.
`signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` are the sign-off groups run so far.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 2,000 descriptors per 1,000 cycles | 2,000 | bench `workload`, commit b2cb621 | met |
| latency, handshake to verdict | at most 12 cycles | 10 (9 inner, 10 outer slices) | every bench run, commit b2cb621 | met |
| setup at SS, func, placement | WNS of -50 ps or better at each level (trial) | slice +81.7 ps, top +114.6 ps | records 003, 006 | met at placement, ideal clocks |
| setup at SS, func, global route | | slice +25.2 ps, top -35.6 ps | records 003, 006 | within the trial's -50 ps, ideal clocks |
| setup and hold at SS and FF, flat through both levels | no violation | not measured | | open: no clock tree, no routing |
| global-route overflow, `nac_slice` | none | 42 | records 003, 004 | open: the pin channels lack vertical room |
| global-route overflow, `nac_top` | none | 52 (fill estimate 116%) | record 006 | open |
| outline | about 5:1, 53% utilization | 491.0 x 117.7 um (4.2:1), 52.9% | record 006 | open: the SRAM banks need a slice of 108 um |
| core insertion delay | at most 595 ps | slice alone 295.8 ps with the late derate (budget 294) | record 005 | open: no top tree |
| skew over core flops and SRAM pins | at most 100 ps | slice alone about 50 ps at SS (budget 40) | record 005 | open: no top tree, TT and FF not read |
| hold buffers | under 10% of cell area | slice 1.3% after its tree | record 005 | open: top not built |
| SLVT cells | at most 28% | slice 4.3%, top 8.4% at placement | records 003, 006 | met so far |
| static IR drop | at most 3% per rail | not measured | | open |
| slice budgets in R0 and MY | valid in both | derived in the specification, not measured | | open |
| cells, slice | 24,000 planned, 48,000 ceiling | 8,061 at synthesis, 9,880 placed | records 001, 003 | a third of the estimate, see record 001 |
| cells, top level without slices | 16,000 planned, 32,000 ceiling | 16,018 at synthesis with 8 coalescing entries | records 001, 003 | met |

`COALESCE_ENTRIES` is 8, which comes nearest the top level's estimate: synthesis gave 16,018 cells at 8 entries, 16,521 at 12 and 16,959 at 16, with throughput unchanged.
The slice's layout figures were taken before the window was set to 8 entries, which does not change the slice; the top's figures are from the rerun at 8 entries.
The SRAM timing views are typical-only, so every slack above is an estimate.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It installs the Debian packages it needs and runs `make ci`: synthesis and placement of both levels with the project's floorplan and scan check (and its bad inputs), equivalence of the placed slice and of the top's netlist with the RTL, the four-state unknown-value simulation, `signoff run --early` on both placed levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels.

Other targets: `make synth-LEVEL`, `place-LEVEL`, `groute-LEVEL`, `pictures-LEVEL`, `check-floorplan-LEVEL` and `abstract-nac_slice`, with LEVEL `nac_slice` or `nac_top`.
A stage reruns when the content of its inputs changes.
Build products go to `build/`, which is not part of the repository.

The project needs the installed `signoff` command (its sign-off), OpenROAD, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.
Synthesis, place and route, simulation and equivalence run on the team's tools; the Tools page in `tools/` names them with their versions and the step each runs.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface manual and the design review |
| `rtl/` | SystemVerilog: `nac_top` and the spine in `rtl/spine/`, the slice in `rtl/slice/`, wrappers in `rtl/common/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench, its reference model and test plan |
| `tests/` | the unknown-value simulation and the bad inputs of the project's own checks |
| `constraints/` | SDC by level, with the mode from the sign-off run or the flow |
| `flow/` | the layout flow, one Tcl script per stage, with each level's floorplan and power grid |
| `scripts/` | the floorplan and scan check, and the stage netlist writer |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels, with the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the commands of the team's tools |
