# equivalence with the RTL: make -f tools/equivalence.mk equivalence, or equivalence-nac_top; the routed netlists:
# equivalence-routed and equivalence-routed-nac_top

ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif
equivalence_default_goal := $(.DEFAULT_GOAL)

EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 300
EQUIVALENCE_SCAN_CONSTANTS := --constant scan_en=0 --constant test_mode=0

equivalence_cells = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
equivalence_libs_nac_slice = $(equivalence_cells) $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equivalence_libs_nac_top = $(equivalence_libs_nac_slice) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
equivalence_rtl = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: equivalence equivalence-nac_slice equivalence-nac_top equivalence-bad equivalence-spare netlist-bad \
  equivalence-routed equivalence-routed-nac_top

# runs the job of folder $$work in its real path and leaves its exit in $$status
equivalence_run = cd "$$(realpath $$work)" && rm -f report.json difference.vcd && start=$$(date +%s) && \
  { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; } && \
  echo "equivalence $$work: exit $$status after $$(( $$(date +%s) - start )) s" && \
  { grep -h "Verdict:" $$work/run.log | sed 's/^.*\] Verdict/Verdict/'; true; }

# only exit 0 of a proof register by register passes
equivalence_pass = $(equivalence_run) && \
  { test $$status -eq 0 && grep -q "Verdict: EQUIVALENT (exit 0): .* register by register" $$work/run.log || \
    { echo "equivalence $$work: no proof register by register"; tail -5 $$work/run.log; false; }; }

# a bad case is caught by a difference (exit 1), or by a paired step that fails at named points where no run
# from the reset was found to show it (exit 2 with the points listed); the points and suspects are shown
equivalence_caught = $(equivalence_run) && \
  { grep -h "diagnosis: points that differ\|diagnosis: suspect" $$work/run.log | sed 's/^.*\] diagnosis/diagnosis/' | head -4; \
    test $$status -eq 1 || { test $$status -eq 2 && grep -q "diagnosis: points that differ" $$work/run.log; } || \
    { echo "equivalence $$work: the bad case was not caught"; tail -5 $$work/run.log; false; }; }

# reference from the RTL, scan outputs left out
$(EQUIVALENCE_DIR)/nac_slice/in/ref.v: designs/nac_slice.json $(call equivalence_rtl,nac_slice) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top nac_slice $(addprefix --lib ,$(equivalence_libs_nac_slice)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(call equivalence_rtl,nac_slice) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

# netlist of the placed stage, written from its database
$(EQUIVALENCE_DIR)/nac_slice/in/netlist.v: $(BUILD)/nac_slice/7_place.odb scripts/write_stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST=$@ $(PNR) scripts/write_stage_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)

# synthesis stages as hints, and the job
equivalence_slice_job = $(PYTHON) tools/equivalence_job.py --design designs/nac_slice.json --reference in/ref.v \
  --netlist in/netlist.v --compared in/compared.v --remove-output scan_out $(EQUIVALENCE_SCAN_CONSTANTS) --stitched \
  $(addprefix --lib ,$(equivalence_libs_nac_slice)) --hints in/stages --register-record in/stages/ladder.txt \
  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S)

$(EQUIVALENCE_DIR)/nac_slice/job.yaml: $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v \
    $(BUILD)/nac_slice/synth.v tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D)/in/stages && cp -r $(BUILD)/nac_slice/stages $(@D)/in/stages
	$(equivalence_slice_job) --work $(@D)

equivalence-nac_slice: $(EQUIVALENCE_DIR)/nac_slice/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_slice; $(equivalence_pass)

# each kept bad case edits a copy of the placed netlist, and either the job refuses it or the check finds the
# difference
equivalence_bad_cases := $(wildcard tests/cases/equivalence_bad/*.sed)

equivalence-bad: $(EQUIVALENCE_DIR)/nac_slice/job.yaml
	@test -n "$(equivalence_bad_cases)" || (echo "equivalence: no bad cases in tests/cases/equivalence_bad"; exit 1)
	@for case in $(equivalence_bad_cases); do \
	  work=$(EQUIVALENCE_DIR)/bad/$$(basename $$case .sed); \
	  rm -rf $$work && mkdir -p $$work/in && \
	  cp -r $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/ref.v.boxes $(EQUIVALENCE_DIR)/nac_slice/in/stages $$work/in/ && \
	  sed -f $$case $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v > $$work/in/netlist.v || exit 1; \
	  if cmp -s $$work/in/netlist.v $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v; then echo "equivalence: $$case changes nothing"; exit 1; fi; \
	  $(equivalence_slice_job) --work $$work > $$work/job.log 2>&1; job=$$?; \
	  if [ $$job -eq 3 ]; then \
	    echo "equivalence failed as it must on $$case: $$(sed -n '/^equivalence job: .*):$$/{N;s/\n */ /;p;q;}' $$work/job.log)"; continue; \
	  fi; \
	  [ $$job -eq 0 ] || { cat $$work/job.log; exit 1; }; \
	  $(equivalence_caught) || exit 1; \
	  echo "equivalence failed as it must on $$case"; \
	done

# the placed slice with a spare cluster added as the flow builds it: the job takes the spare cells out, and
# the proof passes register by register
$(EQUIVALENCE_DIR)/spare/job.yaml: $(EQUIVALENCE_DIR)/nac_slice/job.yaml tests/cases/spare/cluster.tcl
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/ref.v.boxes $(EQUIVALENCE_DIR)/nac_slice/in/stages $(@D)/in/
	STAGE_DB=$(BUILD)/nac_slice/7_place.odb NETLIST=$(@D)/in/netlist.v CASE=tests/cases/spare/cluster.tcl \
	  $(PNR) scripts/write_stage_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)
	@grep -h "^stage netlist:" $(@D)/netlist.log
	$(equivalence_slice_job) --work $(@D) > $(@D)/job.log 2>&1 || (cat $(@D)/job.log; exit 1)
	@cat $(@D)/job.log
	@grep -q "spare cells, [1-9][0-9]* of them flops, taken out" $(@D)/job.log || \
	  { echo "equivalence: no spare flop was taken out of $(@D)/in/netlist.v"; exit 1; }

equivalence-spare: $(EQUIVALENCE_DIR)/spare/job.yaml
	@work=$(EQUIVALENCE_DIR)/spare; $(equivalence_pass)

# the stage netlist writer must stop on each kept bad case, a flop off the chains that is no spare
netlist_bad_cases := $(wildcard tests/cases/netlist_bad/*.tcl)

netlist-bad: $(BUILD)/nac_slice/7_place.odb scripts/write_stage_netlist.tcl
	@test -n "$(netlist_bad_cases)" || (echo "stage netlist: no bad cases in tests/cases/netlist_bad"; exit 1)
	@mkdir -p $(EQUIVALENCE_DIR)/netlist_bad
	@for case in $(netlist_bad_cases); do \
	  log=$(EQUIVALENCE_DIR)/netlist_bad/$$(basename $$case .tcl).log; \
	  if STAGE_DB=$< NETLIST=$(EQUIVALENCE_DIR)/netlist_bad/netlist.v CASE=$$case $(PNR) scripts/write_stage_netlist.tcl > $$log 2>&1; then \
	    echo "stage netlist passed a bad input: $$case"; exit 1; \
	  fi; \
	  grep -q "stage netlist: scan input of .* is not on a chain" $$log || { echo "stage netlist: $$case failed elsewhere"; tail -5 $$log; exit 1; }; \
	  echo "stage netlist failed as it must on $$case: $$(grep -m1 -o 'scan input of .* is not on a chain' $$log)"; \
	done

equivalence: equivalence-nac_slice equivalence-spare equivalence-bad netlist-bad

# the top's synthesized netlist with the slices as boxes; no scan chains are stitched at this level yet
# the reference takes the parameters of synthesis, and is written anew with each netlist
$(EQUIVALENCE_DIR)/nac_top/in/ref.v: designs/nac_top.json $(call equivalence_rtl,nac_top) $(BUILD)/nac_top/synth.v tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top nac_top $(addprefix --lib ,$(equivalence_libs_nac_top)) --blackbox nac_slice $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --findings $@.findings -o $@ $(call equivalence_rtl,nac_top) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(EQUIVALENCE_DIR)/nac_top/job.yaml: $(EQUIVALENCE_DIR)/nac_top/in/ref.v $(BUILD)/nac_top/synth.v tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D)/in/stages && cp -r $(BUILD)/nac_top/stages $(@D)/in/stages && cp $(BUILD)/nac_top/synth.v $(@D)/in/netlist.v
	$(PYTHON) tools/equivalence_job.py --work $(@D) --design designs/nac_top.json --reference in/ref.v \
	  --netlist in/netlist.v --compared in/compared.v $(EQUIVALENCE_SCAN_CONSTANTS) \
	  $(addprefix --lib ,$(equivalence_libs_nac_top)) --hints in/stages --register-record in/stages/ladder.txt \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S)

equivalence-nac_top: $(EQUIVALENCE_DIR)/nac_top/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_top; $(equivalence_pass)

# the routed slice, written from its final database with its spare cells, against the same reference
$(EQUIVALENCE_DIR)/nac_slice_routed/job.yaml: $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(BUILD)/nac_slice/synth.v \
    $(BUILD)/nac_slice/final/final.odb scripts/write_stage_netlist.tcl tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/ref.v.boxes $(@D)/in/
	cp -r $(BUILD)/nac_slice/stages $(@D)/in/stages
	STAGE_DB=$(BUILD)/nac_slice/final/final.odb NETLIST=$(@D)/in/netlist.v $(PNR) scripts/write_stage_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)
	@grep -h "^stage netlist:" $(@D)/netlist.log
	$(equivalence_slice_job) --work $(@D)

equivalence-routed: $(EQUIVALENCE_DIR)/nac_slice_routed/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_slice_routed; $(equivalence_pass)

# the routed top against its synthesized netlist, which equivalence-nac_top proves against the RTL; the direct
# proof of a stitched top against the RTL ended without an answer. Both designs lose the scan outputs and
# the slices' scan inputs, which the stitch takes from the segments' last flops where the RTL ties them to
# the ports; the slice's own proof shows that it reads them only in shift mode
$(EQUIVALENCE_DIR)/nac_top_routed/job.yaml: $(EQUIVALENCE_DIR)/nac_top/in/ref.v $(BUILD)/nac_top/synth.v \
    $(BUILD)/nac_top/final/final.odb scripts/write_stage_netlist.tcl tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(BUILD)/nac_top/synth.v $(@D)/in/synth.v && cp $(EQUIVALENCE_DIR)/nac_top/in/ref.v.boxes $(@D)/in/synth.v.boxes
	cp -r $(BUILD)/nac_top/stages $(@D)/in/stages
	STAGE_DB=$(BUILD)/nac_top/final/final.odb NETLIST=$(@D)/in/netlist.v $(PNR) scripts/write_stage_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)
	@grep -h "^stage netlist:" $(@D)/netlist.log
	$(PYTHON) tools/equivalence_job.py --work $(@D) --design designs/nac_top.json --reference in/synth.v --netlist-reference \
	  --netlist in/netlist.v --compared in/compared.v --remove-output scan_out $(EQUIVALENCE_SCAN_CONSTANTS) --stitched \
	  --open-box-pin scan_in --compared-reference in/synth_compared.v \
	  $(addprefix --lib ,$(equivalence_libs_nac_top)) --register-record in/stages/ladder.txt \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S)

equivalence-routed-nac_top: equivalence-nac_top $(EQUIVALENCE_DIR)/nac_top_routed/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_top_routed; $(equivalence_pass)

.DEFAULT_GOAL := $(equivalence_default_goal)
