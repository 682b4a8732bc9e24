# flat and cross-level targets of both levels, which the sign-off of each level alone does not measure

TARGETS_DIR := $(BUILD)/targets
TARGETS_TOP ?= $(BUILD)/nac_top/final
TARGETS_SLICE ?= $(BUILD)/nac_slice/final
TARGETS_SLICE_LEF ?= $(BUILD)/nac_slice/views/nac_slice.lef
TARGETS_IR_TOP ?= $(BUILD)/signoff/nac_top/report.json
TARGETS_IR_SLICE ?= $(BUILD)/signoff/nac_slice/report.json
TARGETS_GROUTE_TOP ?= $(BUILD)/nac_top/9_groute.log
TARGETS_GROUTE_SLICE ?= $(BUILD)/nac_slice/9_groute.log
TARGETS_JOBS ?= 4
# the release whose figures the current one is held to, a file of scripts/targets: release 2.0, a new layout at
# 1.1 GHz, is held to absolute bounds of its own rather than to an earlier release's figures
targets_default_release := release_2_0.txt
TARGETS_RELEASE ?= $(targets_default_release)
targets_release := scripts/targets/$(TARGETS_RELEASE)

TARGETS_MODES := func shift
TARGETS_CORNERS := ss ff
targets_flat := $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),targets-flat-$(mode)-$(corner)))
targets_checks := $(targets_flat) targets-clock-ss targets-clock-ff targets-hold targets-slvt targets-utilization \
  targets-spares targets-reach targets-ir targets-ir-place targets-overflow targets-clock-slew
targets_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TARGETS_TOP) SLICE_DIR=$(TARGETS_SLICE) RELEASE_FIGURES=$(targets_release)
targets_python = RELEASE_FIGURES=$(targets_release) $(PYTHON)
targets_sdc := constraints/nac_top.sdc constraints/nac_slice.sdc

.PHONY: targets targets-checks targets-bad targets-bad-release targets-standin targets-cells $(targets_checks)

# every check runs, then the results; a miss fails the target
targets:
	@test -f $(targets_release) || { echo "FAIL: targets: no release figures $(targets_release)"; exit 1; }
	@echo "targets: held to the figures of $(targets_release)"
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/*.txt $(TARGETS_DIR)/*.log
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(TARGETS_JOBS) targets-checks; status=$$?; \
	  for report in $(TARGETS_DIR)/*.txt; do \
	    grep -q "^result" $$report && echo "$$(basename $$report .txt): $$(grep -m1 '^result' $$report | cut -d' ' -f2-)"; \
	  done; \
	  exit $$status
targets-checks: $(targets_checks)

# flat setup and hold through both levels
$(targets_flat): targets-flat-%:
	@mkdir -p $(TARGETS_DIR)
	$(targets_env) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORT=$(TARGETS_DIR)/flat_$(subst -,_,$*).txt \
	  $(PNR) scripts/targets/flat_timing.tcl > $(TARGETS_DIR)/flat_$(subst -,_,$*).log 2>&1 || (grep -h "FAIL\|Error" $(TARGETS_DIR)/flat_$(subst -,_,$*).log; exit 1)

# core clock insertion at the slow corner, skew at both
targets-clock-ss targets-clock-ff: targets-clock-%:
	@mkdir -p $(TARGETS_DIR)
	$(targets_env) MODE=func CORNER=$* REPORT=$(TARGETS_DIR)/clock_$*.txt \
	  $(PNR) scripts/targets/clock.tcl > $(TARGETS_DIR)/clock_$*.log 2>&1 || (grep -h "FAIL\|Error" $(TARGETS_DIR)/clock_$*.log; exit 1)

# cell figures of each level from its DEF, then hold buffers, SLVT and utilization of both together, and
# the spares' area and reach of each level
targets-cells:
	@mkdir -p $(TARGETS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TARGETS_SLICE)/final.def REPORT=$(TARGETS_DIR)/cells_nac_slice.txt \
	  $(OPENROAD) scripts/targets/cells.tcl > $(TARGETS_DIR)/cells_nac_slice.log 2>&1 || (tail -3 $(TARGETS_DIR)/cells_nac_slice.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(TARGETS_SLICE_LEF) DEF=$(TARGETS_TOP)/final.def REPORT=$(TARGETS_DIR)/cells_nac_top.txt \
	  $(OPENROAD) scripts/targets/cells.tcl > $(TARGETS_DIR)/cells_nac_top.log 2>&1 || (tail -3 $(TARGETS_DIR)/cells_nac_top.log; exit 1)
targets-hold targets-slvt targets-utilization targets-spares targets-reach: targets-%: targets-cells
	$(targets_python) scripts/targets/cells.py $* $(TARGETS_DIR)/cells_nac_slice.txt $(TARGETS_DIR)/cells_nac_top.txt $(TARGETS_DIR)/$*.txt

# static drop per rail, the slice's and the top's added, from each level's sign-off report
targets-ir:
	@mkdir -p $(TARGETS_DIR)
	$(targets_python) scripts/targets/ir.py $(TARGETS_IR_SLICE) $(TARGETS_IR_TOP) $(TARGETS_DIR)/ir.txt

# the slice's worst drop of each rail away from the row ends of its pin channel
targets-ir-place:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/targets/ir_place.py $(TARGETS_IR_SLICE) $(TARGETS_SLICE)/final.def $(TARGETS_DIR)/ir_place.txt

# no overflow in either level's global route after the clock tree, read from the stage's log
targets-overflow:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/targets/overflow.py $(TARGETS_GROUTE_SLICE) $(TARGETS_GROUTE_TOP) $(TARGETS_DIR)/overflow.txt

targets-clock-slew:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/targets/clock_slew.py $(TARGETS_DIR)/clock_slew.txt $(targets_sdc)

# each check must fail on each of its bad inputs
targets_bad_dir := tests/cases/targets_bad
targets_bad_out := $(TARGETS_DIR)/bad
targets_expect_fail = if { $(1); } > $(targets_bad_out)/$(2).log 2>&1; then echo "targets: $(3) passed a bad input: $(2)"; exit 1; \
  else echo "targets: $(3) failed as it must on $(2): $$(grep 'FAIL\|Error' $(targets_bad_out)/$(2).log | tr '\n' ' ')"; fi
targets_bad_cells = PLATFORM_DIR=$(PLATFORM_DIR) CASE=$$case $(2) DEF=$(TARGETS_$(if $(filter nac_top,$(1)),TOP,SLICE))/final.def \
  REPORT=$(targets_bad_out)/$$name.$(1).txt $(OPENROAD) scripts/targets/cells.tcl
targets-bad:
	@mkdir -p $(targets_bad_out)
	@for case in $(wildcard $(targets_bad_dir)/flat_*.tcl); do \
	  name=$$(basename $$case .tcl); \
	  $(call targets_expect_fail,$(targets_env) MODE=func CORNER=ss CASE=$$case REPORT=$(targets_bad_out)/$$name.txt $(PNR) scripts/targets/flat_timing.tcl,$$name,flat timing); \
	done
	@for case in $(wildcard $(targets_bad_dir)/clock_*.tcl); do \
	  name=$$(basename $$case .tcl); \
	  $(call targets_expect_fail,$(targets_env) MODE=func CORNER=ss CASE=$$case REPORT=$(targets_bad_out)/$$name.txt $(PNR) scripts/targets/clock.tcl,$$name,clock); \
	done
	@for case in $(foreach check,hold slvt utilization spares reach,$(wildcard $(targets_bad_dir)/$(check)_*.tcl)); do \
	  name=$$(basename $$case .tcl); check=$${name%%_*}; \
	  $(call targets_expect_fail,$(call targets_bad_cells,nac_slice,) && $(call targets_bad_cells,nac_top,BLOCK_LEF=$(TARGETS_SLICE_LEF)) && \
	    $(targets_python) scripts/targets/cells.py $$check $(targets_bad_out)/$$name.nac_slice.txt $(targets_bad_out)/$$name.nac_top.txt $(targets_bad_out)/$$name.txt,$$name,$$check); \
	  grep -q "^FAIL: $$check:" $(targets_bad_out)/$$name.log || { echo "targets: $$check stopped on $$name before its own figure"; exit 1; }; \
	done
	@for case in $(wildcard $(targets_bad_dir)/ir_*.top.json); do \
	  name=$$(basename $$case .top.json); \
	  $(call targets_expect_fail,$(targets_python) scripts/targets/ir.py $(targets_bad_dir)/$$name.slice.json $$case $(targets_bad_out)/$$name.txt,$$name,ir); \
	done
	@for case in $(wildcard $(targets_bad_dir)/ir_place_*.json); do \
	  name=$$(basename $$case .json); \
	  $(call targets_expect_fail,$(PYTHON) scripts/targets/ir_place.py $$case $(TARGETS_SLICE)/final.def $(targets_bad_out)/$$name.txt,$$name,ir place); \
	done
	@for case in $(wildcard $(targets_bad_dir)/overflow_*.log); do \
	  name=$$(basename $$case .log); \
	  $(call targets_expect_fail,$(PYTHON) scripts/targets/overflow.py $(TARGETS_GROUTE_SLICE) $$case $(targets_bad_out)/$$name.txt,$$name,overflow); \
	done
	@for case in $(wildcard $(targets_bad_dir)/clock_slew_*.sdc); do \
	  name=$$(basename $$case .sdc); \
	  $(call targets_expect_fail,$(PYTHON) scripts/targets/clock_slew.py $(targets_bad_out)/$$name.txt $(targets_sdc) $$case,$$name,clock slew); \
	done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets-bad-release

# a case under a release's folder (release_X_Y) passes the figures of the default release and fails on its own
# check with release X.Y's, which shows that the release file is read: cells cases (hold_, slvt_, utilization_,
# spares_, reach_) and flat_ and clock_ cases edit the final databases as the kept bad inputs do, and ir_ cases
# are a pair of sign-off reports NAME.slice.json and NAME.top.json. A failure on the folder's figures must be the
# check's own: a cells check's FAIL line, or a FAIL line of the other checks that names release X.Y's figures
targets_bad_releases := $(notdir $(wildcard $(targets_bad_dir)/release_*))
targets_bad_reference := scripts/targets/$(targets_default_release)
TARGETS_BAD_RELEASE_CASES ?= $(foreach release,$(targets_bad_releases),$(wildcard $(targets_bad_dir)/$(release)/*.tcl $(targets_bad_dir)/$(release)/*.top.json))
# $(call targets_bad_release_check,FIGURES,REPORT): case $$case of kind $$check, held to the release figures FIGURES
targets_bad_release_check = case $$check in \
  flat) env $(targets_env) RELEASE_FIGURES=$(1) MODE=func CORNER=ss CASE=$$case REPORT=$(2) $(PNR) scripts/targets/flat_timing.tcl;; \
  clock) env $(targets_env) RELEASE_FIGURES=$(1) MODE=func CORNER=ss CASE=$$case REPORT=$(2) $(PNR) scripts/targets/clock.tcl;; \
  ir) RELEASE_FIGURES=$(1) $(PYTHON) scripts/targets/ir.py $$(dirname $$case)/$$name.slice.json $$case $(2);; \
  *) RELEASE_FIGURES=$(1) $(PYTHON) scripts/targets/cells.py $$check $(targets_bad_out)/$$name.nac_slice.txt $(targets_bad_out)/$$name.nac_top.txt $(2);; \
  esac
targets-bad-release:
	@test -n "$(targets_bad_releases)" || { echo "targets: no release folder in $(targets_bad_dir)"; exit 1; }
	@test -n "$(strip $(TARGETS_BAD_RELEASE_CASES))" || { echo "targets: no case in the release folders of $(targets_bad_dir)"; exit 1; }
	@mkdir -p $(targets_bad_out)
	@for case in $(TARGETS_BAD_RELEASE_CASES); do \
	  release=$$(basename $$(dirname $$case)); label=$$(echo $$release | sed 's/^release_\([0-9]*\)_\([0-9]*\)$$/release \1.\2/'); \
	  test -f scripts/targets/$$release.txt || { echo "targets: $$case: no release figures scripts/targets/$$release.txt"; exit 1; }; \
	  name=$$(basename $$(basename $$case .tcl) .top.json); check=$${name%%_*}; log=$(targets_bad_out)/$$release.$$name.log; \
	  case $$check in \
	    flat|clock|ir) : > $$log;; \
	    hold|slvt|utilization|spares|reach) \
	      $(call targets_bad_cells,nac_slice,) > $$log 2>&1 && $(call targets_bad_cells,nac_top,BLOCK_LEF=$(TARGETS_SLICE_LEF)) >> $$log 2>&1 || \
	        { tail -3 $$log; echo "targets: $$name: no cell figures"; exit 1; };; \
	    *) echo "targets: $$case is of no check that a release folder holds"; exit 1;; \
	  esac; \
	  { $(call targets_bad_release_check,$(targets_bad_reference),$(targets_bad_out)/$$release.$$name.reference.txt); } >> $$log 2>&1 || \
	    { grep -h "FAIL\|Error" $$log | head -3; echo "targets: $$check failed $$name on $(notdir $(targets_bad_reference)) too, or could not run, so the case does not tell the releases apart"; exit 1; }; \
	  echo "-- held to $$release.txt" >> $$log; \
	  if { $(call targets_bad_release_check,scripts/targets/$$release.txt,$(targets_bad_out)/$$release.$$name.txt); } >> $$log 2>&1; then \
	    echo "targets: $$check passed a bad input on $$release.txt: $$name"; exit 1; \
	  elif ! sed -n '/^-- held to /,$$p' $$log | grep -q "^FAIL: $$check:\|^FAIL: .*$$label's"; then \
	    echo "targets: $$check stopped on $$name before its own figure:" $$(sed -n '/^-- held to /,$$p' $$log | grep -h "FAIL\|Error" | head -3); exit 1; \
	  else \
	    echo "targets: $$check passed $$name on $(notdir $(targets_bad_reference)) and failed as it must on $$release.txt:" \
	      $$(sed -n '/^-- held to /,$$p' $$log | grep '^FAIL' | tr '\n' ' ')$$(grep -h '^limit' $(targets_bad_out)/$$release.$$name.txt | sed 's/^/(/;s/$$/)/'); \
	  fi; \
	done

# stand-ins until the final layouts exist: netlist and placement-estimated parasitics of each level's latest
# stage, the slice with its clock tree and the top at placement
targets-standin:
	@mkdir -p $(TARGETS_DIR)/standin
	DESIGN=nac_slice THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/nac_slice/8_cts.def OUT_DIR=$(TARGETS_DIR)/standin/nac_slice \
	  $(OPENROAD) scripts/targets/standin.tcl > $(TARGETS_DIR)/standin/nac_slice.log 2>&1 || (tail -3 $(TARGETS_DIR)/standin/nac_slice.log; exit 1)
	DESIGN=nac_top THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(TARGETS_SLICE_LEF) DEF=$(BUILD)/nac_top/7_place.def \
	  OUT_DIR=$(TARGETS_DIR)/standin/nac_top $(OPENROAD) scripts/targets/standin.tcl > $(TARGETS_DIR)/standin/nac_top.log 2>&1 || (tail -3 $(TARGETS_DIR)/standin/nac_top.log; exit 1)
