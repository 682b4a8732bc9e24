# spare clusters of both levels on their final databases, and the integration notes' table of them:
# make spare-check, spare-check-bad, spare-tables RUN="run record NNN, commit ABCDEF"

SPARES_BUILD ?= $(BUILD)
SPARES_DIR ?= $(BUILD)/spares
SPARES_STAGE ?= final/final
SPARES_DOC ?= doc/generated/spare_cells.rst
# a level's list of the spares that a metal-only change used; a new layout has none
SPARES_USED_nac_slice ?=
SPARES_USED_nac_top ?=
spares_levels := nac_slice nac_top
# lines that every level's report must hold
spares_figures := design stage record_lines clusters spares spares_used spare_area_um2 cell_area_without_spares_um2 spare_share \
  reach_cells reach_worst_um reach_worst_cell reach_beyond
spares_env = DESIGN=$(1) BUILD_DIR=$(2)/$(1) STAGE=$(SPARES_STAGE) SPARES_USED=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: spare-check spare-check-bad spare-tables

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

# the table is written only from databases that pass the check
spare-tables:
	@test -n "$(RUN)" || { echo "FAIL: spare-tables: name the run with RUN=..."; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-check
	$(PYTHON) scripts/spare_tables.py --run "$(RUN)" --out $(SPARES_DOC) \
	  $(foreach level,$(spares_levels),--level $(level) $(SPARES_DIR)/$(level)_cells.txt $(SPARES_BUILD)/$(level)/$(SPARES_STAGE).odb)
