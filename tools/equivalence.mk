# equivalence with the RTL: make -f tools/equivalence.mk equivalence, or equivalence-nac_top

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

.PHONY: equivalence equivalence-nac_slice equivalence-nac_top equivalence-bad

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

# each kept bad case edits a copy of the placed netlist, and either the job refuses its registers or the
# check finds the difference
equivalence_bad_cases := $(wildcard tests/cases/equivalence_bad/*.sed)

equivalence-bad: $(EQUIVALENCE_DIR)/nac_slice/job.yaml
	@test -n "$(equivalence_bad_cases)" || (echo "equivalence: no bad cases in tests/cases/equivalence_bad"; exit 1)
	@for case in $(equivalence_bad_cases); do \
	  work=$(EQUIVALENCE_DIR)/bad/$$(basename $$case .sed); \
	  rm -rf $$work && mkdir -p $$work/in && \
	  cp -r $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/ref.v.boxes $(EQUIVALENCE_DIR)/nac_slice/in/stages $$work/in/ && \
	  sed -f $$case $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v > $$work/in/netlist.v || exit 1; \
	  if cmp -s $$work/in/netlist.v $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v; then echo "equivalence: $$case changes nothing"; exit 1; fi; \
	  $(equivalence_slice_job) --work $$work; job=$$?; \
	  if [ $$job -eq 3 ]; then echo "equivalence $$work: refused by the register check"; continue; fi; \
	  [ $$job -eq 0 ] || exit 1; \
	  $(equivalence_caught) || exit 1; \
	done

equivalence: equivalence-nac_slice equivalence-bad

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

.DEFAULT_GOAL := $(equivalence_default_goal)
