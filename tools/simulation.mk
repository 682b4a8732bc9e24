# unknowns after reset at the top: make -f tools/simulation.mk xcheck xcheck-bad

ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif
simulation_default_goal := $(.DEFAULT_GOAL)

XCHECK_DIR := build/xcheck
XCHECK_THREADS ?= 2
XCHECK_SEED ?= 1
# the run takes about 1.1 us; the limit of 20 us (in ps) ends a hang as a failure
xcheck_options = --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps -timeout 20000000 \
  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)
xcheck_bad_cases := $(wildcard tests/cases/xcheck_bad/*.f)

.PHONY: xcheck xcheck-bad

$(XCHECK_DIR)/files.f: designs/nac_top.json $(wildcard sim/*.sv) tests/xcheck/xcheck_tb.sv tools/simulation.mk
	@mkdir -p $(@D)
	{ python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $<; \
	  ls sim/*.sv; echo tests/xcheck/xcheck_tb.sv; } > $@

xcheck: $(XCHECK_DIR)/files.f
	$(SIM) -f $< $(xcheck_options) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  $(PYTHON) tests/xcheck/check.py $(XCHECK_DIR)/xcheck.log $$?

xcheck-bad: $(XCHECK_DIR)/files.f
	@test -n "$(xcheck_bad_cases)" || (echo "xcheck: no bad cases in tests/cases/xcheck_bad"; exit 1)
	@for case in $(xcheck_bad_cases); do \
	  log=$(XCHECK_DIR)/bad_$$(basename $$case .f).log; \
	  $(SIM) -f $< -f $$case $(xcheck_options) > $$log 2>&1; \
	  $(PYTHON) tests/xcheck/check.py --expect-unknown $$log $$? || exit 1; \
	done

.DEFAULT_GOAL := $(simulation_default_goal)
