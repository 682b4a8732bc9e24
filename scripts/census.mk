# hold-buffer census of the routed block, flat through both levels:
# make census CENSUS_RUN="run record NNN, commit ABCDEF"

CENSUS_DIR := $(BUILD)/census
CENSUS_TOP ?= $(BUILD)/nac_top/final
CENSUS_SLICE ?= $(BUILD)/nac_slice/final
CENSUS_CORNER ?= ff
CENSUS_RUN ?=
census_modes := func shift
census_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$(CENSUS_CORNER) TOP_DIR=$(CENSUS_TOP) SLICE_DIR=$(CENSUS_SLICE)

.PHONY: census census-bad

# one session a mode, then the tables of both
census:
	@test -n "$(CENSUS_RUN)" || { echo "FAIL: census: name the run with CENSUS_RUN=..."; exit 1; }
	@mkdir -p $(CENSUS_DIR)
	@rm -f $(CENSUS_DIR)/*.txt $(CENSUS_DIR)/*.log $(CENSUS_DIR)/chains.csv $(CENSUS_DIR)/census.rst
	@for mode in $(census_modes); do \
	  start=$$(date +%s%N); \
	  $(census_env) MODE=$$mode REPORT=$(CENSUS_DIR)/$$mode.txt $(PNR) scripts/census/census.tcl > $(CENSUS_DIR)/$$mode.log 2>&1 || \
	    { echo "FAIL: census $$mode: $$(grep -h 'FAIL\|Error' $(CENSUS_DIR)/$$mode.log | head -5 | tr '\n' ' ')"; exit 1; }; \
	  echo "census $$mode: $$(( ($$(date +%s%N) - start) / 1000000 )) ms;" \
	    $$(grep -h '_seconds' $(CENSUS_DIR)/$$mode.txt | tr '\n' ' '); \
	done
	@$(PYTHON) scripts/census/census.py --run "$(CENSUS_RUN)" --platform $(PLATFORM_DIR) --out $(CENSUS_DIR) \
	  $(foreach mode,$(census_modes),$(CENSUS_DIR)/$(mode).txt)

# the census must fail on each kept bad input
census_bad_out := $(CENSUS_DIR)/bad
census-bad:
	@mkdir -p $(census_bad_out)
	@for case in tests/cases/census_bad/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  if $(census_env) MODE=func CASE=$$case REPORT=$(census_bad_out)/$$name.txt $(PNR) scripts/census/census.tcl \
	    > $(census_bad_out)/$$name.log 2>&1; then \
	    echo "census passed a bad input: $$name"; exit 1; \
	  elif ! grep -q '^FAIL' $(census_bad_out)/$$name.log; then \
	    echo "census stopped on $$name without a FAIL line: $$(grep -h Error $(census_bad_out)/$$name.log | head -3)"; exit 1; \
	  else \
	    echo "census failed as it must on $$name: $$(grep -h '^FAIL' $(census_bad_out)/$$name.log | head -3 | tr '\n' ' ')"; \
	  fi; \
	done
