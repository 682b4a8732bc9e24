# slice budgets and core clock arrivals of a routed build, as tables for the integration notes

BUDGETS_BUILD ?= $(BUILD)
BUDGETS_DIR ?= $(BUDGETS_BUILD)/budgets
BUDGETS_DOC ?= doc/generated/slice_budgets.rst
# name of the run in the tables' header, such as a run record and its commit
BUDGETS_RUN ?=
BUDGETS_THREADS ?= 3
BUDGETS_CASE ?=

budgets_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(BUDGETS_BUILD)/nac_top/final SLICE_DIR=$(BUDGETS_BUILD)/nac_slice/final \
  THREADS=$(BUDGETS_THREADS) $(if $(BUDGETS_CASE),CASE=$(BUDGETS_CASE))

# one corner's libraries a session: slack at SS and FF in both modes, the clock at every corner in mode func
budgets_sessions := func_ss shift_ss func_tt func_ff shift_ff
budgets_measure_func_ss := slack clock
budgets_measure_shift_ss := slack
budgets_measure_func_tt := clock
budgets_measure_func_ff := slack clock
budgets_measure_shift_ff := slack

define budgets_session
	$(budgets_env) MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) MEASURE="$(budgets_measure_$(1))" \
	  REPORT=$(BUDGETS_DIR)/$(1).txt $(PNR) scripts/budgets/session.tcl > $(BUDGETS_DIR)/$(1).log 2>&1 || (grep -h "FAIL\|Error" $(BUDGETS_DIR)/$(1).log; exit 1)

endef

.PHONY: budgets budgets-bad

budgets:
	@mkdir -p $(BUDGETS_DIR)
	@rm -f $(BUDGETS_DIR)/*.txt $(BUDGETS_DIR)/*.log
	$(budgets_env) REPORT=$(BUDGETS_DIR)/placement.txt $(PNR) scripts/budgets/placement.tcl > $(BUDGETS_DIR)/placement.log 2>&1 || (grep -h "Error" $(BUDGETS_DIR)/placement.log; exit 1)
	$(foreach session,$(budgets_sessions),$(call budgets_session,$(session)))
	$(PYTHON) scripts/budgets/tables.py --run "$(BUDGETS_RUN)" --sdc constraints/nac_slice.sdc --views $(BUDGETS_BUILD)/nac_slice/views \
	  --database $(BUDGETS_BUILD)/nac_top/final/final.odb --database $(BUDGETS_BUILD)/nac_slice/final/final.odb \
	  --placement $(BUDGETS_DIR)/placement.txt --out $(BUDGETS_DOC) $(foreach session,$(budgets_sessions),$(BUDGETS_DIR)/$(session).txt)

# each bad input must stop the target before it writes any table
budgets_bad_cases := $(wildcard tests/cases/budgets_bad/*.tcl)
budgets-bad:
	@test -n "$(budgets_bad_cases)" || { echo "budgets: no bad input in tests/cases/budgets_bad"; exit 1; }
	@mkdir -p $(BUDGETS_DIR)/bad
	@for case in $(budgets_bad_cases); do \
	  name=$$(basename $$case .tcl); out=$(BUDGETS_DIR)/bad/$$name; \
	  rm -rf $$out; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory budgets BUDGETS_CASE=$$case BUDGETS_DIR=$$out \
	      BUDGETS_DOC=$$out/slice_budgets.rst > $$out.log 2>&1; then \
	    echo "budgets passed a bad input: $$case"; exit 1; \
	  elif [ -e $$out/slice_budgets.rst ]; then \
	    echo "budgets wrote tables from a bad input: $$case"; exit 1; \
	  else \
	    echo "budgets failed as it must on $$case: $$(grep -h -m1 '^FAIL\|^Error' $$out.log)"; \
	  fi; \
	done
