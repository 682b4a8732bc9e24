# spare clusters of both levels on their final databases, and the integration notes' table of them:
# make spare-check, spare-check-bad, spare-tables RUN="run record NNN, commit ABCDEF"; the LLDP change of
# release 1.3: make spare-check-lldp, spare-check-lldp-bad, check-floorplan-lldp

SPARES_BUILD ?= $(BUILD)
SPARES_DIR ?= $(BUILD)/spares
SPARES_STAGE ?= final/final
SPARES_DOC ?= doc/generated/spare_cells.rst
# a level's list of the spares that a metal-only change used; release 1.2 has none
SPARES_USED_nac_slice ?=
SPARES_USED_nac_top ?=
SPARES_LLDP_DIR ?= $(ECO)/spares
spares_levels := nac_slice nac_top
# lines that every level's report must hold
spares_figures := design stage record_lines clusters spares spares_used spare_area_um2 cell_area_without_spares_um2 spare_share \
  reach_cells reach_worst_um reach_worst_cell reach_beyond
spares_env = DESIGN=$(1) BUILD_DIR=$(2)/$(1) STAGE=$(SPARES_STAGE) SPARES_USED=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: spare-check spare-check-bad spare-tables spare-check-lldp spare-check-lldp-bad check-floorplan-lldp

# $(call spares_level,LEVEL,BUILD,USED,DIR): one level's check; a level without its report, a figure of it or
# its pass sets status
spares_level = report=$(4)/$(1).txt; log=$(4)/$(1).log; \
rm -f $$report $(4)/$(1)_cells.txt; \
$(call spares_env,$(1),$(2),$(3)) REPORT=$$report $(PNR) scripts/spare_check.tcl > $$log 2>&1; \
if [ ! -f $$report ]; then \
  echo "FAIL: spare check $(1): no report:" $$(tail -n 3 $$log | tr '\n' ' '); status=1; \
else \
  missing=$$(for key in $(spares_figures); do grep -q "^$$key " $$report || echo $$key; done); \
  if [ -n "$$missing" ]; then echo "FAIL: spare check $(1): no line of" $$missing "in $$report"; status=1; fi; \
  if tail -n 1 $$report | grep -qx "result pass"; then \
    echo "spare check $(1): pass," $$(grep -h "^spares_used\|^spare_share\|^reach_worst" $$report | tr '\n' ' '); \
  else \
    echo "FAIL: spare check $(1):" $$(grep -h "^FAIL" $$log | head -5 | tr '\n' ' '); status=1; \
  fi; \
fi;

# both levels run
spare-check:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	$(foreach level,$(spares_levels),$(call spares_level,$(level),$(SPARES_BUILD),$(SPARES_USED_$(level)),$(SPARES_DIR))) \
	exit $$status

# the changed slice with the list of spares that the change used, and the top as release 1.2 left it
spare-check-lldp:
	@mkdir -p $(SPARES_LLDP_DIR)
	@status=0; \
	$(call spares_level,nac_slice,$(ECO),$(ECO_SLICE)/spares_used.tsv,$(SPARES_LLDP_DIR)) \
	$(call spares_level,nac_top,$(BUILD),,$(SPARES_LLDP_DIR)) \
	exit $$status

# the check must fail on each kept bad input, on the part that the name gives after its level:
# top_PART_* edits the top, PART_* the slice; SPARES_BUILD and SPARES_USED_LEVEL choose the databases and lists
SPARES_BAD_CASES ?= $(wildcard tests/cases/spare_bad/*.tcl)
spares_bad_out = $(SPARES_DIR)/bad
spare-check-bad:
	@test -n "$(strip $(SPARES_BAD_CASES))" || { echo "FAIL: spare check: no bad input in tests/cases/spare_bad"; exit 1; }
	@mkdir -p $(spares_bad_out)
	@for case in $(SPARES_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  case $$name in \
	    top_*) level=nac_top; used="$(SPARES_USED_nac_top)"; part=$${name#top_};; \
	    *) level=nac_slice; used="$(SPARES_USED_nac_slice)"; part=$$name;; \
	  esac; \
	  part=$${part%%_*}; log=$(spares_bad_out)/$$name.log; \
	  if $(call spares_env,$$level,$(SPARES_BUILD),$$used) CASE=$$case REPORT=$(spares_bad_out)/$$name.txt $(PNR) scripts/spare_check.tcl > $$log 2>&1; then \
	    echo "spare check passed a bad input: $$case"; exit 1; \
	  elif ! grep -q "^FAIL: $$part:" $$log; then \
	    echo "spare check failed on $$case, but not on $$part:" $$(grep -h "^FAIL" $$log | head -3 | tr '\n' ' '); exit 1; \
	  else \
	    echo "spare check failed as it must on $$name ($$level):" $$(grep -h "^FAIL: $$part:" $$log | head -2 | tr '\n' ' '); \
	  fi; \
	done

# the change's own bad inputs and the slice's kept ones, on the changed slice with its list
spare-check-lldp-bad:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-check-bad SPARES_BUILD=$(ECO) SPARES_DIR=$(SPARES_LLDP_DIR) \
	  SPARES_USED_nac_slice=$(ECO_SLICE)/spares_used.tsv \
	  SPARES_BAD_CASES="$(filter-out tests/cases/spare_bad/top_%,$(wildcard tests/cases/spare_bad/*.tcl)) $(wildcard tests/cases/spare_bad/lldp/*.tcl)"

# the table is written only from databases that pass the check
spare-tables:
	@test -n "$(RUN)" || { echo "FAIL: spare-tables: name the run with RUN=..."; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-check
	$(PYTHON) scripts/spare_tables.py --run "$(RUN)" --out $(SPARES_DOC) \
	  $(foreach level,$(spares_levels),--level $(level) $(SPARES_DIR)/$(level)_cells.txt $(SPARES_BUILD)/$(level)/$(SPARES_STAGE).odb)

# the floorplan and scan check on the changed slice, then on release 1.2's top with the changed slice's view and
# traced chains; each level runs in a folder of links, since the check writes its traced chains beside the DEF
FLOORPLAN_LLDP_DIR ?= $(ECO)/floorplan
check-floorplan-lldp:
	@mkdir -p $(FLOORPLAN_LLDP_DIR)/nac_slice/final $(FLOORPLAN_LLDP_DIR)/nac_slice/reports $(FLOORPLAN_LLDP_DIR)/nac_top/final
	@rm -f $(FLOORPLAN_LLDP_DIR)/*.log $(FLOORPLAN_LLDP_DIR)/*/reports/scan_chains_final.txt
	@ln -sfn $(CURDIR)/$(ECO_SLICE)/final/final.def $(FLOORPLAN_LLDP_DIR)/nac_slice/final/final.def
	@ln -sfn $(CURDIR)/$(ECO_SLICE)/views $(FLOORPLAN_LLDP_DIR)/nac_slice/views
	@ln -sfn $(CURDIR)/$(ECO_SLICE)/reports/12_final.txt $(FLOORPLAN_LLDP_DIR)/nac_slice/reports/12_final.txt
	@ln -sfn $(CURDIR)/$(BUILD)/nac_top/final/final.def $(FLOORPLAN_LLDP_DIR)/nac_top/final/final.def
	@for level in $(LEVELS); do \
	  log=$(FLOORPLAN_LLDP_DIR)/$$level.log; \
	  DESIGN=$$level BUILD_DIR=$(FLOORPLAN_LLDP_DIR)/$$level BLOCK_DIRS=$(FLOORPLAN_LLDP_DIR)/nac_slice STAGE=final/final \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || \
	    { grep FAIL $$log; echo "floorplan check failed on $$level with the LLDP change"; exit 1; }; \
	  echo "floorplan check passed $$level with the LLDP change: $$(grep -m1 '^spare cells' $$log)"; \
	done
