include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# release 1.2 and the changes on it are built at 8 threads; another count gives another layout
export THREADS ?= 8
OPENROAD := openroad -exit -no_init
PYTHON := python3

LEVELS := nac_slice nac_top
DESIGN_DIR ?= designs
# NAME=VALUE words for the top's parameters in synthesis, for trial builds in a BUILD folder of their own
SYNTH_PARAMETERS ?=
BUILD := build

include scripts/targets.mk
include scripts/budgets.mk
include scripts/census.mk
include scripts/spares.mk

.PHONY: FORCE all ci ci-flow synth place groute final pictures handoff signoff doc-tables check-floorplan check-floorplan-bad check-floorplan-spare stitch-bad window-path views-nac_slice $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) scan-$(level) place-$(level) cts-$(level) groute-$(level) route-$(level) final-$(level) pictures-$(level) check-floorplan-$(level))
.DELETE_ON_ERROR:
.SECONDARY:

all: final
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

# stage inputs are keyed on content: a stamp is rewritten only when the digest of its inputs changes,
# so a stage reruns after an edit and never for a touched file alone
FORCE:
define stamp
	@mkdir -p $(dir $(1))
	@$(PYTHON) -c 'import hashlib,sys; h=hashlib.sha256(); [h.update(f.encode()+b"\0"+open(f,"rb").read()) for f in sys.argv[1:]]; print(h.hexdigest())' $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_DIR)/$(1).json 2>/dev/null)
blackboxes_nac_slice :=
blackboxes_nac_top := nac_slice
blocks_nac_slice :=
blocks_nac_top := $(BUILD)/nac_slice

common_flow = flow/open.tcl flow/report.tcl flow/spares.tcl flow/hold_surplus.tcl flow/$(1)/settings.tcl constraints/$(1).sdc tools/router.tcl

# layout views for streaming: the kit's technology and cells, the SRAMs, and hardened blocks with their own GDS
layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach dir,$(blocks_$(1)),$(dir)/views/$(notdir $(dir)).lef)
layout_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(call block_gds,$(1))
block_gds = $(foreach dir,$(blocks_$(1)),$(dir)/final/final.gds)
pnr_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(if $(blocks_$(1)),BLOCK_DIRS="$(blocks_$(1))")
block_views = $(foreach dir,$(blocks_$(1)),$(dir)/views/$(notdir $(dir)).lef $(dir)/views/$(notdir $(dir))_ss.lib $(dir)/views/$(notdir $(dir))_ff.lib $(dir)/reports/12_final.txt \
  $(dir)/scan_chains.txt)

define level_rules
# synthesis
$(BUILD)/$(1)/files.f: $(DESIGN_DIR)/$(1).json
	@mkdir -p $$(@D)
	$(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$@
$(BUILD)/$(1)/synth.stamp: FORCE $(BUILD)/$(1)/files.f
	@echo "$(SYNTH_PARAMETERS)" > $(BUILD)/$(1)/parameters.txt
	$$(call stamp,$$@,$(BUILD)/$(1)/files.f $(call rtl_files,$(1)) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk $(BUILD)/$(1)/parameters.txt)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	DESIGN=$(1) FILE_LIST=$(BUILD)/$(1)/files.f SDC_FILE=constraints/$(1).sdc OUT_DIR=$(BUILD)/$(1) \
	  BLACKBOXES="$(blackboxes_$(1))" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth.log
synth-$(1): $(BUILD)/$(1)/synth.v

# layout stages, each from the checkpoint of the one before
$(BUILD)/$(1)/2_floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(call block_views,$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/pin_places.txt $(call common_flow,$(1)) $(call block_views,$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp $(BUILD)/$(1)/synth.v $(call block_views,$(1))
	$(call pnr_env,$(1)) $(PNR) flow/$(1)/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/2_floorplan.log; exit 1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb

$(BUILD)/$(1)/3_pdn.stamp: FORCE $(BUILD)/$(1)/2_floorplan.odb
	$$(call stamp,$$@,$(BUILD)/$(1)/2_floorplan.odb flow/$(1)/pdn.tcl $(call common_flow,$(1)))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp $(BUILD)/$(1)/2_floorplan.odb
	$(call pnr_env,$(1)) $(PNR) flow/$(1)/pdn.tcl > $(BUILD)/$(1)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/$(1)/3_pdn.log; exit 1)
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb

$(call stage_rule,$(1),4_scan,3_pdn,flow/scan_swap.tcl)
$(call stage_rule,$(1),5_gpl,4_scan,flow/global_place.tcl)
$(call stage_rule,$(1),6_stitch,5_gpl,flow/scan_stitch.tcl)
$(call stage_rule,$(1),7_place,6_stitch,flow/place.tcl)
$(call stage_rule,$(1),8_cts,7_place,flow/clock_tree.tcl)
$(call stage_rule,$(1),9_groute,8_cts,flow/global_route.tcl)
$(call stage_rule,$(1),10_route,9_groute,flow/route.tcl)
$(call stage_rule,$(1),11_eco,10_route,flow/eco.tcl)
scan-$(1): $(BUILD)/$(1)/4_scan.odb
# chain lengths for the level above, written by the stitch
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/6_stitch.odb
	@test -f $$@
place-$(1): $(BUILD)/$(1)/7_place.odb
	@grep -h "^wns_ps\|^tns_ps\|^cells\|^utilization\|^slvt_share" $(BUILD)/$(1)/reports/7_place.txt
cts-$(1): $(BUILD)/$(1)/8_cts.odb
	@grep -h "^wns_ps\|^tns_ps\|^worst slack min\|^cells\|^insertion\|^skew\|^hold_buffer" $(BUILD)/$(1)/reports/8_cts.txt
groute-$(1): $(BUILD)/$(1)/9_groute.odb
	@grep -h "GRT-0096" -A9 $(BUILD)/$(1)/9_groute.log | tail -1
route-$(1): $(BUILD)/$(1)/10_route.odb
	@grep -h "Number of violations\|DRT-9910" $(BUILD)/$(1)/10_route.log | tail -1

# fill, netlist, constraints and parasitics of the routed layout
$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/11_eco.odb
	$$(call stamp,$$@,$(BUILD)/$(1)/11_eco.odb flow/final.tcl $(call common_flow,$(1)))
$(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/final/final.spef $(BUILD)/$(1)/final/final.sdc $(BUILD)/$(1)/reports/12_final.txt &: $(BUILD)/$(1)/final.stamp $(BUILD)/$(1)/11_eco.odb
	$(call pnr_env,$(1)) $(PNR) flow/final.tcl > $(BUILD)/$(1)/12_final.log 2>&1 || (tail -20 $(BUILD)/$(1)/12_final.log; exit 1)
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def flow/stream.py $(call block_gds,$(1))
	klayout -zz -r flow/stream.py -rd def_file=$$< -rd top=$(1) -rd out=$$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$$(call layout_lefs,$(1))" -rd gds="$$(call layout_gds,$(1))" -rd empty='fakeram.*' > $(BUILD)/$(1)/stream.log 2>&1 || (tail -20 $(BUILD)/$(1)/stream.log; exit 1)
final-$(1): $(BUILD)/$(1)/final/final.gds
	@grep -h "^wns_ps\|^tns_ps\|^worst slack min\|^cells\|^utilization\|^slvt_share" $(BUILD)/$(1)/reports/12_final.txt

# pictures of the final layout, and of the congestion of a global route after the clock tree, drawn by openroad
$(BUILD)/$(1)/layout.png $(BUILD)/$(1)/layout_small.png &: $(BUILD)/$(1)/final/final.def flow/picture.tcl flow/shrink_picture.py flow/mark_spares.py
	QT_QPA_PLATFORM=offscreen PICTURE=layout STAGE=final/final $(call pnr_env,$(1)) $(OPENROAD) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/picture.log; exit 1)
	$(PYTHON) flow/mark_spares.py $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/layout_large.png
	$(PYTHON) flow/mark_spares.py $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/layout_small_large.png
	$(PYTHON) flow/shrink_picture.py $(BUILD)/$(1)/layout_large.png $(BUILD)/$(1)/layout.png 4
	$(PYTHON) flow/shrink_picture.py $(BUILD)/$(1)/layout_small_large.png $(BUILD)/$(1)/layout_small.png 4
$(BUILD)/$(1)/congestion.png $(BUILD)/$(1)/congestion_small.png &: $(BUILD)/$(1)/8_cts.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=congestion STAGE=8_cts $(call pnr_env,$(1)) $(OPENROAD) flow/picture.tcl > $(BUILD)/$(1)/congestion.log 2>&1 || (tail -20 $(BUILD)/$(1)/congestion.log; exit 1)
pictures-$(1): $(BUILD)/$(1)/layout.png $(BUILD)/$(1)/congestion.png

# the project's own floorplan and scan check of the placed design
check-floorplan-$(1): $(BUILD)/$(1)/7_place.odb scripts/check_floorplan.tcl
	$(call pnr_env,$(1)) STAGE=7_place $(OPENROAD) scripts/check_floorplan.tcl
endef

# $(call stage_rule,LEVEL,STAGE,PREVIOUS,SCRIPT)
define stage_rule
$(BUILD)/$(1)/$(2).stamp: FORCE $(BUILD)/$(1)/$(3).odb
	$$(call stamp,$$@,$(BUILD)/$(1)/$(3).odb $(4) $(call common_flow,$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp $(BUILD)/$(1)/$(3).odb
	$(call pnr_env,$(1)) $(PNR) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include scripts/views.mk

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
# the top's chains pass through the slices by the lengths that the slice's check traced
check-floorplan-nac_top: check-floorplan-nac_slice

# the check must fail on each kept bad input; a case named top_* edits the top, any other the slice
check-floorplan-bad: $(BUILD)/nac_slice/7_place.odb $(BUILD)/nac_top/7_place.odb check-floorplan-nac_slice
	@for case in tests/cases/floorplan_bad/*.tcl; do \
	  case $$(basename $$case) in top_*) level=nac_top;; *) level=nac_slice;; esac; \
	  if DESIGN=$$level BUILD_DIR=$(BUILD)/$$level STAGE=7_place CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$$level/check_bad.log 2>&1; then \
	    echo "floorplan check passed a bad input: $$case"; exit 1; \
	  else \
	    echo "floorplan check failed as it must on $$case: $$(grep -m1 FAIL $(BUILD)/$$level/check_bad.log)"; \
	  fi; \
	done

# a spare cluster added to each level: the check passes and lists the spare cells apart; FLOORPLAN_STAGE=final/final
# runs it on the final databases, where the flow's own spare flops stand. The unedited slice goes first, since
# the top's check follows its chains by the lengths that it traced
FLOORPLAN_STAGE ?= 7_place
check-floorplan-spare: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FLOORPLAN_STAGE).odb)
	@for level in $(LEVELS); do \
	  run="env DESIGN=$$level BUILD_DIR=$(BUILD)/$$level BLOCK_DIRS=$(BUILD)/nac_slice STAGE=$(FLOORPLAN_STAGE)"; \
	  log=$(BUILD)/$$level/check_spare.log; \
	  if [ $$level = nac_slice ]; then \
	    $$run $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || { grep FAIL $$log; echo "floorplan check failed on $$level"; exit 1; }; \
	    echo "floorplan check passed $$level at $(FLOORPLAN_STAGE): $$(grep -m1 '^spare cells' $$log)"; \
	  fi; \
	  $$run CASE=tests/cases/spare/cluster.tcl $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || \
	    { grep FAIL $$log; echo "floorplan check failed on $$level with a spare cluster added"; exit 1; }; \
	  echo "floorplan check passed $$level at $(FLOORPLAN_STAGE) with a spare cluster added: $$(grep -m1 '^spare cells' $$log)"; \
	done

# the stitch must stop on each kept bad input, a flop that it cannot stitch and that is no spare, and pass a
# spare cluster by, whose flop stays off the chains; each case edits a copy of the slice's stage before the stitch
stitch_bad_cases := $(wildcard tests/cases/stitch_bad/*.tcl)

stitch-bad: $(BUILD)/nac_slice/5_gpl.odb flow/scan_stitch.tcl
	@test -n "$(stitch_bad_cases)" || { echo "scan stitch: no bad cases in tests/cases/stitch_bad"; exit 1; }
	@for case in tests/cases/spare/cluster.tcl $(stitch_bad_cases); do \
	  work=$(BUILD)/stitch_bad/$$(basename $$case .tcl); rm -rf $$work && mkdir -p $$work; \
	  STAGE_DB=$< EDITED_DB=$$work/5_gpl.odb CASE=$$case $(PNR) tests/cases/spare/edit_stage.tcl > $$work/edit.log 2>&1 || \
	    { tail -5 $$work/edit.log; exit 1; }; \
	  DESIGN=nac_slice BUILD_DIR=$$work $(PNR) flow/scan_stitch.tcl > $$work/stitch.log 2>&1; status=$$?; \
	  if [ $$case = tests/cases/spare/cluster.tcl ]; then \
	    test $$status -eq 0 || { tail -5 $$work/stitch.log; echo "scan stitch failed on a spare cluster"; exit 1; }; \
	    STAGE_DB=$$work/6_stitch.odb NETLIST=$$work/6_stitch.v $(PNR) scripts/write_stage_netlist.tcl > $$work/netlist.log 2>&1 && \
	      grep -q "all on chains, and [1-9][0-9]* spare flops off them" $$work/netlist.log || \
	      { tail -5 $$work/netlist.log; echo "scan stitch: the spare flop is not off the chains"; exit 1; }; \
	    echo "scan stitch passed a spare cluster by: $$(grep -m1 -o '[0-9]* scan flops, all on chains.*' $$work/netlist.log)"; \
	  elif [ $$status -eq 0 ]; then \
	    echo "scan stitch passed a bad input: $$case"; exit 1; \
	  elif grep -q "scan stitch: " $$work/stitch.log; then \
	    echo "scan stitch failed as it must on $$case: $$(grep -m1 -o 'scan stitch: .*' $$work/stitch.log)"; \
	  else \
	    tail -5 $$work/stitch.log; echo "scan stitch: $$case failed elsewhere"; exit 1; \
	  fi; \
	done

# the coalescing window's worst path at the slow corner, at placement and on the routed layout
window-path: $(BUILD)/nac_top/7_place.odb $(BUILD)/nac_top/final/final.odb
	for stage in 7_place final; do \
	  $(call pnr_env,nac_top) STAGE=$$stage REPORT=$(BUILD)/nac_top/reports/window_$$stage.txt $(PNR) scripts/window_path.tcl \
	    > $(BUILD)/nac_top/window_$$stage.log 2>&1 || { tail -5 $(BUILD)/nac_top/window_$$stage.log; exit 1; }; \
	  grep -h "^window_slack_ps" $(BUILD)/nac_top/reports/window_$$stage.txt; \
	done

# sign-off groups that need only the sources: design files, bench, mutants
SIGNOFF_JOBS ?= 7
function-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function-$*

# constraints and taps of each level on its placed design, in every mode and corner
early-%: $(BUILD)/%/7_place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/7_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early-$*
early-nac_top: $(slice_views)

# landing checks: the flow through placement at both levels with its own checks, equivalence of the
# placed slice and the top's netlist, the unknown-value simulation, the early sign-off, and the
# function groups of both levels side by side
ci-flow: synth place check-floorplan check-floorplan-bad check-floorplan-spare stitch-bad
	$(MAKE) -f tools/equivalence.mk equivalence
	$(MAKE) -f tools/equivalence.mk equivalence-nac_top
	$(MAKE) -f tools/simulation.mk xcheck xcheck-bad
	$(MAKE) early-nac_slice
	$(MAKE) early-nac_top

ci: ci-flow
	$(MAKE) -j 2 function-nac_slice function-nac_top

# hand-off views: each level's GDS, netlist, SPEF and constraints, and its LEF and Liberty by corner,
# and the merged block with the slices' layouts in it
HANDOFF := $(BUILD)/handoff
handoff: final views-nac_slice
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  for kind in gds v spef sdc def; do cp $(BUILD)/$$level/final/final.$$kind $(HANDOFF)/$$level.$$kind || exit 1; done; \
	done
	cp $(handoff_views) $(HANDOFF)/
	cp $(HANDOFF)/nac_top.gds $(HANDOFF)/nac_top_merged.gds
	@ls -l $(HANDOFF)

# every level from a clean checkout to GDS, the sign-off command on each level, slice first, and the
# project's own checks of both levels together; every step runs, and any failure fails the target
signoff: handoff
	@status=0; \
	signoff run signoff/nac_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/nac_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) targets-bad || status=1; \
	$(MAKE) -f tools/simulation.mk scan-shift scan-shift-bad scan-shift-spare xcheck-netlist || status=1; \
	$(MAKE) -f tools/equivalence.mk equivalence-routed equivalence-routed-nac_top || status=1; \
	$(MAKE) views-compare views-compare-bad || status=1; \
	$(MAKE) spare-check spare-check-bad || status=1; \
	$(MAKE) check-floorplan-spare FLOORPLAN_STAGE=final/final || status=1; \
	exit $$status

# tables of the integration notes, generated from the routed build and named after its run:
# make doc-tables RUN="run record NNN, commit ABCDEF"
RUN ?=
doc-tables:
	@test -n "$(RUN)" || { echo "doc-tables: name the run with RUN=..."; exit 1; }
	$(MAKE) budgets BUDGETS_RUN="$(RUN)"
	$(MAKE) -f tools/simulation.mk scan-netlists SCAN_RUN="$(RUN)"
	cp $(BUILD)/scan/nac_top/chains.rst doc/generated/scan_chains.rst
	$(MAKE) spare-tables RUN="$(RUN)"
