# unknowns after reset at the top: make -f tools/simulation.mk xcheck xcheck-bad, and xcheck-netlist on the routed netlists
# scan shift on the routed netlists: make -f tools/simulation.mk scan-shift scan-shift-bad scan-shift-spare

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

# routed netlists, simulated with the kit's cell models and without timing
SLICE_NETLIST ?= build/nac_slice/final/final.v
TOP_NETLIST ?= build/nac_top/final/final.v
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
# the run named in the generated chain table
SCAN_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
# a wall-clock limit in seconds for each run, against a hang
SCAN_WALL_S ?= 600
cell_models = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
netlist_options = -nospecify --seed $(SCAN_SEED) --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
# the longest flush, about 5,600 cycles of 10 ns, takes 56 us; the limit of 1 ms (in ps) ends a hang as a failure
scan_options = --top scan_tb $(netlist_options) -timeout 1000000000
scan_bad_cases := $(wildcard tests/cases/scan_bad/*.sed)

.PHONY: scan-shift scan-shift-bad scan-shift-spare scan-netlists xcheck-netlist

# chain tables traced from the netlists, and copies of the netlists at RVT, whose models the kit has
scan-netlists:
	@test -n "$(cell_models)" || { echo "scan: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for netlist in $(SLICE_NETLIST) $(TOP_NETLIST); do test -f $$netlist || { echo "scan: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(SCAN_DIR)/nac_slice $(SCAN_DIR)/nac_top
	$(PYTHON) tests/scan/trace_chains.py --top nac_slice --svh $(SCAN_DIR)/nac_slice/chains.svh \
	  --report $(SCAN_DIR)/nac_slice/chains.txt $(SLICE_NETLIST)
	$(PYTHON) tests/scan/trace_chains.py --top nac_top --svh $(SCAN_DIR)/nac_top/chains.svh \
	  --report $(SCAN_DIR)/nac_top/chains.txt --rst $(SCAN_DIR)/nac_top/chains.rst --run "$(SCAN_RUN)" \
	  $(TOP_NETLIST) $(SLICE_NETLIST)
	sed -f tests/scan/rvt_cells.sed $(SLICE_NETLIST) > $(SCAN_DIR)/nac_slice.v
	sed -f tests/scan/rvt_cells.sed $(TOP_NETLIST) > $(SCAN_DIR)/nac_top.v
	@{ echo $(cell_models) $(wildcard sim/fakeram*.sv) | tr ' ' '\n'; echo tests/scan/scan_tb.sv; } > $(SCAN_DIR)/common.f
	@echo $(SCAN_DIR)/nac_slice.v > $(SCAN_DIR)/nac_slice/files.f
	@echo $(SCAN_DIR)/nac_slice.v $(SCAN_DIR)/nac_top.v | tr ' ' '\n' > $(SCAN_DIR)/nac_top/files.f

# $(call scan_run,LEVEL,FILES,LOG[,TABLE_DIR]): one flush with the level's chain table
scan_run = timeout $(SCAN_WALL_S) $(SIM) -f $(SCAN_DIR)/common.f -f $(2) +incdir+$(if $(4),$(4),$(SCAN_DIR)/$(1)) \
  +define+SCAN_DUT_$(1) $(scan_options) > $(3) 2>&1

scan-shift: scan-netlists
	@for level in nac_slice nac_top; do \
	  start=$$(date +%s); \
	  $(call scan_run,$$level,$(SCAN_DIR)/$$level/files.f,$(SCAN_DIR)/$$level/flush.log); status=$$?; \
	  echo "scan: $$level flushed in $$(( $$(date +%s) - start )) s"; \
	  $(PYTHON) tests/scan/check.py $(SCAN_DIR)/$$level/flush.log $$status || exit 1; \
	done

# each kept bad case edits a copy of one level's netlist (named at the start of its file name); the flush,
# with the chain table of the unedited netlist, must fail, and a case that cuts or swaps chains must also
# fail the trace. A case that adds a flop off the chains leaves every chain as it was, so only the trace,
# which must fail, is run on it
scan-shift-bad: scan-netlists
	@test -n "$(scan_bad_cases)" || (echo "scan: no bad cases in tests/cases/scan_bad"; exit 1)
	@for edit in $(scan_bad_cases); do \
	  name=$$(basename $$edit .sed); work=$(SCAN_DIR)/bad/$$name; \
	  case $$name in nac_top_*) level=nac_top;; *) level=nac_slice;; esac; \
	  rm -rf $$work && mkdir -p $$work; \
	  if [ $$level = nac_top ]; then original=$(TOP_NETLIST); else original=$(SLICE_NETLIST); fi; \
	  sed -f $$edit $$original > $$work/$$level.v; \
	  if cmp -s $$original $$work/$$level.v; then echo "scan: $$edit changes nothing in $$original"; exit 1; fi; \
	  if [ $$level = nac_top ]; then trace_in="$$work/nac_top.v $(SLICE_NETLIST)"; else trace_in=$$work/nac_slice.v; fi; \
	  if $(PYTHON) tests/scan/trace_chains.py --top $$level --svh $$work/traced.svh --report $$work/chains.txt \
	      $$trace_in > $$work/trace.log 2>&1; then \
	    traced=passed; \
	  else \
	    traced="failed: $$(grep -m1 FAIL $$work/chains.txt | sed 's/^ *FAIL //')"; \
	  fi; \
	  echo "scan: $$name, trace $$traced"; \
	  case $$name in *_cut|*_swapped|*_unchained) test "$$traced" != passed || { echo "scan: the trace passed $$edit"; exit 1; };; esac; \
	  case $$name in *_unchained) echo "scan: trace failed as it must on $$edit"; continue;; esac; \
	  sed -i -f tests/scan/rvt_cells.sed $$work/$$level.v; \
	  if [ $$level = nac_top ]; then echo $(SCAN_DIR)/nac_slice.v $$work/nac_top.v; else echo $$work/nac_slice.v; fi \
	    | tr ' ' '\n' > $$work/files.f; \
	  $(call scan_run,$$level,$$work/files.f,$$work/flush.log); status=$$?; \
	  $(PYTHON) tests/scan/check.py --expect-fail --case $$edit $$work/flush.log $$status || exit 1; \
	done

# both levels with a spare cluster added: the trace counts the spare flops apart, and the flush with the
# traced tables passes through every chain
scan_spare_cluster := tests/cases/spare/cluster.sed

scan-shift-spare: scan-netlists
	@work=$(SCAN_DIR)/spare; rm -rf $$work && mkdir -p $$work/nac_slice $$work/nac_top; \
	  sed -f $(scan_spare_cluster) $(SLICE_NETLIST) > $$work/nac_slice.v && sed -f $(scan_spare_cluster) $(TOP_NETLIST) > $$work/nac_top.v || exit 1; \
	  $(PYTHON) tests/scan/trace_chains.py --top nac_slice --svh $$work/nac_slice/chains.svh --report $$work/nac_slice/chains.txt \
	    $$work/nac_slice.v > $$work/trace.log 2>&1 && \
	  $(PYTHON) tests/scan/trace_chains.py --top nac_top --svh $$work/nac_top/chains.svh --report $$work/nac_top/chains.txt \
	    $$work/nac_top.v $$work/nac_slice.v >> $$work/trace.log 2>&1 || { cat $$work/trace.log; exit 1; }; \
	  for level in nac_slice nac_top; do \
	    spares=$$(sed -n "s/^$$level: .* chains, \([0-9]*\) spare flops on none$$/\1/p" $$work/$$level/chains.txt); \
	    test -n "$$spares" && test $$spares -ge 1 || { echo "scan: the trace of $$level counted no spare flop"; exit 1; }; \
	    cmp -s $$work/$$level/chains.svh $(SCAN_DIR)/$$level/chains.svh || { echo "scan: the spare cluster changed the chains of $$level"; exit 1; }; \
	    echo "scan: $$level traced with $$spares spare flops on no chain"; \
	  done; \
	  sed -i -f tests/scan/rvt_cells.sed $$work/nac_slice.v $$work/nac_top.v; \
	  echo $$work/nac_slice.v > $$work/nac_slice/files.f; \
	  echo $$work/nac_slice.v $$work/nac_top.v | tr ' ' '\n' > $$work/nac_top/files.f; \
	  for level in nac_slice nac_top; do \
	    $(call scan_run,$$level,$$work/$$level/files.f,$$work/$$level/flush.log,$$work/$$level); status=$$?; \
	    $(PYTHON) tests/scan/check.py $$work/$$level/flush.log $$status || exit 1; \
	  done

# the unknown-value run on the top's netlist with the slice netlists, and its bad cases
xcheck_netlist_options = --top xcheck_tb $(netlist_options) -timeout 20000000

xcheck-netlist: scan-netlists
	@{ echo $(cell_models) $(wildcard sim/fakeram*.sv) $(SCAN_DIR)/nac_slice.v $(SCAN_DIR)/nac_top.v | tr ' ' '\n'; \
	  echo tests/xcheck/xcheck_tb.sv; } > $(SCAN_DIR)/xcheck.f
	@start=$$(date +%s); \
	  timeout $(SCAN_WALL_S) $(SIM) -f $(SCAN_DIR)/xcheck.f $(xcheck_netlist_options) > $(SCAN_DIR)/xcheck.log 2>&1; status=$$?; \
	  echo "xcheck: netlist run in $$(( $$(date +%s) - start )) s"; \
	  $(PYTHON) tests/xcheck/check.py $(SCAN_DIR)/xcheck.log $$status
	@test -n "$(xcheck_bad_cases)" || (echo "xcheck: no bad cases in tests/cases/xcheck_bad"; exit 1)
	@for case in $(xcheck_bad_cases); do \
	  log=$(SCAN_DIR)/xcheck_bad_$$(basename $$case .f).log; \
	  timeout $(SCAN_WALL_S) $(SIM) -f $(SCAN_DIR)/xcheck.f -f $$case $(xcheck_netlist_options) > $$log 2>&1; \
	  $(PYTHON) tests/xcheck/check.py --expect-unknown $$log $$? || exit 1; \
	done

.DEFAULT_GOAL := $(simulation_default_goal)
