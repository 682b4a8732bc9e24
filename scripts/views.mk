# each level's views for the level above and the chip, from its final layout: the LEF with the slow corner,
# the Liberty in one session a corner, with the blocks' views of the same corner
VIEW_CORNERS := ss tt ff
# the top's supply pins are its M9 mesh alone
view_env_nac_top := SUPPLY_PIN_LAYER=M9

view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
view_inputs = $(foreach dir,$(blocks_$(1)),$(call view_files,$(notdir $(dir))))

define view_rules
$(BUILD)/$(1)/views.stamp: FORCE $(BUILD)/$(1)/final/final.odb $(call view_inputs,$(1))
	$$(call stamp,$$@,$(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.spef flow/views.tcl constraints/$(1).sdc $(call view_inputs,$(1)))
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_ss.lib &: $(BUILD)/$(1)/views.stamp
	@mkdir -p $$(@D)
	$(call pnr_env,$(1)) CORNER=ss $(view_env_$(1)) $(PNR) flow/views.tcl > $(BUILD)/$(1)/views/ss.log 2>&1 || (tail -20 $(BUILD)/$(1)/views/ss.log; exit 1)
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	@mkdir -p $$(@D)
	$(call pnr_env,$(1)) CORNER=$$* $(view_env_$(1)) $(PNR) flow/views.tcl > $(BUILD)/$(1)/views/$$*.log 2>&1 || (tail -20 $(BUILD)/$(1)/views/$$*.log; exit 1)
views-$(1): $(call view_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

slice_views := $(call view_files,nac_slice)
handoff_views := $(foreach level,$(LEVELS),$(call view_files,$(level)))
handoff: views-nac_top

.PHONY: views-nac_top views-compare views-compare-bad

# the top's views read back and compared with the routed block, corner by corner
compare_dir := $(BUILD)/nac_top/views
view_check = $(call pnr_env,nac_top) $(PNR) scripts/view_check.tcl
$(compare_dir)/routed_%.txt: $(BUILD)/nac_top/final/final.odb $(call view_inputs,nac_top) scripts/view_check.tcl constraints/nac_top.sdc
	@mkdir -p $(@D)
	CORNER=$* MODE=routed FIGURES=$@ $(view_check) > $(compare_dir)/routed_$*.log 2>&1 || (tail -5 $(compare_dir)/routed_$*.log; exit 1)

# every corner runs, then a difference over the tolerance or a missing figure fails the target
views-compare: $(call view_files,nac_top) $(foreach corner,$(VIEW_CORNERS),$(compare_dir)/routed_$(corner).txt)
	@status=0; rm -f $(compare_dir)/compare.txt; \
	for corner in $(VIEW_CORNERS); do \
	  rm -f $(compare_dir)/compare_$$corner.txt; \
	  CORNER=$$corner MODE=view VIEWS_DIR=$(compare_dir) FIGURES=$(compare_dir)/routed_$$corner.txt REPORT=$(compare_dir)/compare_$$corner.txt \
	    $(view_check) > $(compare_dir)/compare_$$corner.log 2>&1 || status=1; \
	  if [ -f $(compare_dir)/compare_$$corner.txt ]; then cat $(compare_dir)/compare_$$corner.txt; else echo "$$corner: no comparison"; tail -3 $(compare_dir)/compare_$$corner.log; status=1; fi; \
	  echo; \
	done > $(compare_dir)/compare.txt; \
	cat $(compare_dir)/compare.txt; \
	exit $$status

# the comparison must fail on each kept bad input, a change to the view script; the slow and fast views
# are written from the changed script and checked against the routed figures
views_bad_corners := ss ff
views-compare-bad: $(call view_inputs,nac_top) $(foreach corner,$(views_bad_corners),$(compare_dir)/routed_$(corner).txt)
	@for case in tests/cases/views_bad/*.sed; do \
	  name=$$(basename $$case .sed); out=$(compare_dir)/bad/$$name; \
	  rm -rf $$out; mkdir -p $$out; sed -f $$case flow/views.tcl > $$out/views.tcl; \
	  if cmp -s flow/views.tcl $$out/views.tcl; then echo "$$case changes nothing in flow/views.tcl"; exit 1; fi; \
	  for corner in $(views_bad_corners); do \
	    $(call pnr_env,nac_top) CORNER=$$corner VIEWS_DIR=$$out $(view_env_nac_top) $(PNR) $$out/views.tcl > $$out/$$corner.log 2>&1 \
	      || { echo "views of $$case not written at $$corner:"; tail -3 $$out/$$corner.log; exit 1; }; \
	    CORNER=$$corner MODE=view VIEWS_DIR=$$out FIGURES=$(compare_dir)/routed_$$corner.txt REPORT=$$out/compare_$$corner.txt \
	      $(view_check) > $$out/compare_$$corner.log 2>&1; \
	  done; \
	  if grep -q "^result fail" $$out/compare_*.txt 2>/dev/null; then \
	    echo "view comparison failed as it must on $$case: $$(grep -h -m1 '^fail' $$out/compare_*.txt | head -1)"; \
	  elif grep -q "^result pass" $$out/compare_*.txt 2>/dev/null; then \
	    echo "view comparison passed a bad input: $$case"; exit 1; \
	  else \
	    echo "view comparison did not run on $$case:"; tail -3 $$out/compare_*.log; exit 1; \
	  fi; \
	done
