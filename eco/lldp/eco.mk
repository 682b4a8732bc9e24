# release 1.3: the LLDP punt of policy row 2, a metal-only change on release 1.2's final slice database
# make eco-lldp builds the changed slice; the steps below run in order, each from the files of the one before

ECO_NAME := lldp
ECO_DIR := eco/$(ECO_NAME)
ECO := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO)/src
# the base is release 1.2's layout, which only a build at this thread count gives
ECO_THREADS := 8
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch

.PHONY: eco-lldp eco-lldp-base eco-lldp-base-bad eco-lldp-src eco-lldp-synth

# the patched copy of the sources, and its design files
$(ECO)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) scripts/eco/copy_sources.py $(shell find rtl tb -type f | sort) designs/nac_slice.json designs/nac_top.json)
$(ECO_SRC)/designs/nac_slice.json $(ECO_SRC)/designs/nac_top.json &: $(ECO)/src.stamp
	$(PYTHON) scripts/eco/copy_sources.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES)) \
	  --design designs/nac_slice.json --design designs/nac_top.json
eco-lldp-src: $(ECO_SRC)/designs/nac_slice.json

# the patched copy synthesized by the same script and settings as the release; its RTL files are known once the
# copy exists, and a missing netlist is built in any case
eco_rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/designs/$(1).json 2>/dev/null)
define eco_synth_rules
$(ECO)/$(1)/files.f: $(ECO_SRC)/designs/$(1).json
	@mkdir -p $$(@D)
	$(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$@
$(ECO)/$(1)/synth.stamp: FORCE $(ECO)/$(1)/files.f
	$$(call stamp,$$@,$(ECO)/$(1)/files.f $$(call eco_rtl_files,$(1)) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk)
$(ECO)/$(1)/synth.v: $(ECO)/$(1)/synth.stamp
	DESIGN=$(1) FILE_LIST=$(ECO)/$(1)/files.f SDC_FILE=constraints/$(1).sdc OUT_DIR=$(ECO)/$(1) THREADS=$(ECO_THREADS) \
	  BLACKBOXES="$$(blackboxes_$(1))" SYNTH_PARAMETERS= $(SYNTH) $(SYNTH_SCRIPT) > $(ECO)/$(1)/synth.log 2>&1 || (tail -20 $(ECO)/$(1)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO)/$(1)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))
eco-lldp-synth: $(ECO)/nac_slice/synth.v $(ECO)/nac_top/synth.v
