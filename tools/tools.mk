# commands of the tools, for the project's Makefile

# synthesis: $(SYNTH) $(SYNTH_SCRIPT), inputs in the environment (see the script)
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF    := gatesyn ref
# the summary line of a synthesis log: cells, registers, area and the estimated slack
SYNTH_SUMMARY := grep -h "FLOW-040"

# place and route: $(PNR) SCRIPT.tcl runs an OpenROAD Tcl script and exits
PNR          := laypnr -exit

# simulation: $(SIM) -f FILES.f --top TB --seed N
SIM          := poppy sim

# equivalence: $(EQUIV) JOB.yaml
EQUIV        := eqcheck --config
