# equivalence with the RTL: make -f tools/equivalence.mk equivalence, or equivalence-nac_top

ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif
equivalence_default_goal := $(.DEFAULT_GOAL)

EQUIVALENCE_DIR := build/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 900
EQUIVALENCE_SCAN_CONSTANTS := --constant scan_en=0 --constant test_mode=0

equivalence_cells = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
equivalence_libs_nac_slice = $(equivalence_cells) $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equivalence_libs_nac_top = $(equivalence_libs_nac_slice) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
equivalence_rtl = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: equivalence equivalence-nac_slice equivalence-nac_top equivalence-bad

# runs the job of folder $$work in its real path; only the exit in $$expected passes
equivalence_run = cd "$$(realpath $$work)" && rm -f report.json difference.vcd && start=$$(date +%s) && \
  { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; } && \
  echo "equivalence $$work: exit $$status after $$(( $$(date +%s) - start )) s" && \
  { grep -h "Verdict:" $$work/run.log | sed 's/^.*\] Verdict/Verdict/'; \
    test $$status -eq $$expected || { echo "equivalence $$work: expected exit $$expected"; tail -5 $$work/run.log; false; }; }

# reference from the RTL, scan outputs left out
$(EQUIVALENCE_DIR)/nac_slice/in/ref.v: designs/nac_slice.json $(call equivalence_rtl,nac_slice) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top nac_slice $(addprefix --lib ,$(equivalence_libs_nac_slice)) --remove-port scan_out \
	  --findings $@.findings -o $@ $(call equivalence_rtl,nac_slice) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

# netlist of the placed stage, written from its database
$(EQUIVALENCE_DIR)/nac_slice/in/netlist.v: build/nac_slice/7_place.odb scripts/write_stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST=$@ $(PNR) scripts/write_stage_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)

# synthesis stages as hints, and the job
equivalence_slice_job = $(PYTHON) tools/equivalence_job.py --design designs/nac_slice.json --reference in/ref.v \
  --netlist in/netlist.v --compared in/compared.v --remove-output scan_out $(EQUIVALENCE_SCAN_CONSTANTS) \
  $(addprefix --lib ,$(equivalence_libs_nac_slice)) --hints in/stages \
  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S)

$(EQUIVALENCE_DIR)/nac_slice/job.yaml: $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v \
    build/nac_slice/synth.v tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D)/in/stages && cp -r build/nac_slice/stages $(@D)/in/stages
	$(equivalence_slice_job) --work $(@D)

equivalence-nac_slice: $(EQUIVALENCE_DIR)/nac_slice/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_slice expected=0; $(equivalence_run)

# each kept bad case edits a copy of the placed netlist, and the check has to find the difference
equivalence_bad_cases := $(wildcard tests/cases/equivalence_bad/*.sed)

equivalence-bad: $(EQUIVALENCE_DIR)/nac_slice/job.yaml
	@test -n "$(equivalence_bad_cases)" || (echo "equivalence: no bad cases in tests/cases/equivalence_bad"; exit 1)
	@for case in $(equivalence_bad_cases); do \
	  work=$(EQUIVALENCE_DIR)/bad/$$(basename $$case .sed); \
	  rm -rf $$work && mkdir -p $$work/in && \
	  cp -r $(EQUIVALENCE_DIR)/nac_slice/in/ref.v $(EQUIVALENCE_DIR)/nac_slice/in/ref.v.boxes $(EQUIVALENCE_DIR)/nac_slice/in/stages $$work/in/ && \
	  sed -f $$case $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v > $$work/in/netlist.v || exit 1; \
	  if cmp -s $$work/in/netlist.v $(EQUIVALENCE_DIR)/nac_slice/in/netlist.v; then echo "equivalence: $$case changes nothing"; exit 1; fi; \
	  $(equivalence_slice_job) --work $$work || exit 1; \
	  expected=1; $(equivalence_run) || exit 1; \
	done

equivalence: equivalence-nac_slice equivalence-bad

# the top's synthesized netlist with the slices as boxes; no scan chains are stitched at this level yet
$(EQUIVALENCE_DIR)/nac_top/in/ref.v: designs/nac_top.json $(call equivalence_rtl,nac_top) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_REF) --top nac_top $(addprefix --lib ,$(equivalence_libs_nac_top)) --blackbox nac_slice \
	  --findings $@.findings -o $@ $(call equivalence_rtl,nac_top) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(EQUIVALENCE_DIR)/nac_top/job.yaml: $(EQUIVALENCE_DIR)/nac_top/in/ref.v build/nac_top/synth.v tools/equivalence_job.py tools/equivalence.mk
	rm -rf $(@D)/in/stages && cp -r build/nac_top/stages $(@D)/in/stages && cp build/nac_top/synth.v $(@D)/in/netlist.v
	$(PYTHON) tools/equivalence_job.py --work $(@D) --design designs/nac_top.json --reference in/ref.v \
	  --netlist in/netlist.v --compared in/compared.v $(EQUIVALENCE_SCAN_CONSTANTS) \
	  $(addprefix --lib ,$(equivalence_libs_nac_top)) --hints in/stages \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S)

equivalence-nac_top: $(EQUIVALENCE_DIR)/nac_top/job.yaml
	@work=$(EQUIVALENCE_DIR)/nac_top expected=0; $(equivalence_run)

.DEFAULT_GOAL := $(equivalence_default_goal)
