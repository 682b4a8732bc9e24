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

# the base: release 1.2's final layouts, stopped unless both DEFs have the digests of run record 017
$(ECO)/base.txt: $(BUILD)/nac_slice/final/final.def $(BUILD)/nac_top/final/final.def $(ECO_DIR)/base.sha256 scripts/eco/check_base.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco/check_base.py --digests $(ECO_DIR)/base.sha256 --out $@
eco-lldp-base: $(ECO)/base.txt

# the bad input: the slice's DEF with its first placed logic cell moved by a site
eco-lldp-base-bad: $(BUILD)/nac_slice/final/final.def
	@mkdir -p $(ECO)/base_bad
	@awk '!done && !/FILLER|TAP/ && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11); \
	  print "moved " $$2 > "$(ECO)/base_bad/moved.txt"; $$0 = substr($$0, 1, RSTART + 9) (x + 54) " " substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print }' $< > $(ECO)/base_bad/final.def
	@if cmp -s $< $(ECO)/base_bad/final.def; then echo "eco base: the bad input moves nothing"; exit 1; fi
	@if $(PYTHON) scripts/eco/check_base.py --digests $(ECO_DIR)/base.sha256 \
	    --file $(BUILD)/nac_slice/final/final.def=$(ECO)/base_bad/final.def > $(ECO)/base_bad/check.log 2>&1; then \
	  echo "eco base: a slice DEF with a cell moved passed"; exit 1; \
	else \
	  echo "eco base stopped as it must on a slice DEF with $$(cut -d' ' -f2 $(ECO)/base_bad/moved.txt) moved: $$(grep -m1 FAIL $(ECO)/base_bad/check.log)"; \
	fi

# the start of the sign-off's frozen check: release 1.2's final layouts, from their checked DEFs
ECO_START := $(ECO)/start
$(ECO_START)/%.odb: $(ECO)/base.txt flow/eco/start_db.tcl
	@mkdir -p $(@D)
	BLOCK_LEFS="$(if $(filter nac_top,$*),$(BUILD)/nac_slice/views/nac_slice.lef)" DEF=$(BUILD)/$*/final/final.def OUT=$@ \
	  $(OPENROAD) flow/eco/start_db.tcl > $(ECO_START)/$*.log 2>&1 || (tail -5 $(ECO_START)/$*.log; exit 1)

# the cone of the changed register from the patched netlist, mapped onto the spare mix's gate types alone
ECO_CONE := $(ECO)/cone
eco_libs_rvt = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)))
eco_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# the gates of one cluster, CELL:COUNT, as the spare stage creates them
eco_mix = $(shell $(PYTHON) -c 'import re,collections; t=open("flow/spares.tcl").read(); m=re.search(r"set spare_mix \{(.*?)\}", t, re.S).group(1).split(); \
  f=re.search(r"set spare_flavor (\S+)", t).group(1); c=collections.Counter(m[i+1] for i in range(0,len(m),2) if m[i] not in ("tie","flop")); \
  print(" ".join(f"{k}{f}:{v}" for k,v in sorted(c.items())))')

# the register comparison's rule stands with the equivalence rules
ifeq ($(filter tools/equivalence.mk,$(MAKEFILE_LIST)),)
$(ECO)/registers/nac_slice.txt: $(BUILD)/nac_slice/synth.v $(ECO)/nac_slice/synth.v $(ECO)/nac_top/synth.v $(ECO_DIR)/registers.txt
	$(MAKE) -f tools/equivalence.mk eco-registers
endif

$(ECO_CONE)/cone.stamp: FORCE $(ECO)/registers/nac_slice.txt
	$(call stamp,$@,$(ECO)/nac_slice/synth.v $(ECO)/registers/nac_slice.txt scripts/eco/cone.py scripts/eco/cone_check.py tools/eco_map.py tools/map_cone.tcl flow/spares.tcl)
$(ECO_CONE)/mapped.v $(ECO_CONE)/leaves.tsv &: $(ECO_CONE)/cone.stamp
	$(PYTHON) scripts/eco/cone.py --netlist $(ECO)/nac_slice/synth.v $(addprefix --lib ,$(eco_libs)) \
	  --registers $(ECO)/registers/nac_slice.txt --verilog $(ECO_CONE)/cone.v --leaves $(ECO_CONE)/leaves.tsv
	$(PYTHON) tools/eco_map.py --cone $(ECO_CONE)/cone.v --mix "$(eco_mix)" --work $(ECO_CONE)/map --out $(ECO_CONE)/mapped.v
	$(PYTHON) scripts/eco/cone_check.py --cone $(ECO_CONE)/cone.v --mapped $(ECO_CONE)/mapped.v $(addprefix --lib ,$(eco_libs_rvt))

# the mapped cone's cell check must fail on a cone with one gate changed
eco-lldp-cone-bad: $(ECO_CONE)/mapped.v
	@sed '0,/NOR3x1_ASAP7_75t_R/s//OR3x1_ASAP7_75t_R/' $(ECO_CONE)/mapped.v > $(ECO_CONE)/mapped_bad.v
	@if cmp -s $(ECO_CONE)/mapped.v $(ECO_CONE)/mapped_bad.v; then echo "eco cone check: the bad cone changes nothing"; exit 1; fi
	@if $(PYTHON) scripts/eco/cone_check.py --cone $(ECO_CONE)/cone.v --mapped $(ECO_CONE)/mapped_bad.v \
	    $(addprefix --lib ,$(eco_libs_rvt)) > $(ECO_CONE)/check_bad.log 2>&1; then \
	  echo "eco cone check passed a cone with a NOR3 made an OR3"; exit 1; \
	else echo "eco cone check failed as it must on a NOR3 made an OR3: $$(grep -o 'eco_d_0 differs' $(ECO_CONE)/check_bad.log)"; fi

# spares for the mapped cells, the connections on the release database, and the changed nets routed alone
ECO_SLICE := $(ECO)/nac_slice
# the changed nets keep off M4 and M5, which carry the straps and the channels' long routes
ECO_LAYERS := M2-M3
eco_pnr_env = DESIGN=nac_slice BUILD_DIR=$(ECO_SLICE)

$(ECO_CONE)/plan.stamp: FORCE $(ECO_CONE)/mapped.v $(ECO)/base.txt
	$(call stamp,$@,$(ECO_CONE)/mapped.v $(ECO_CONE)/leaves.tsv $(ECO)/base.txt scripts/eco/assign.py flow/eco/survey.tcl)
$(ECO_CONE)/plan.tsv: $(ECO_CONE)/plan.stamp
	$(eco_pnr_env) BASE_DB=$(BUILD)/nac_slice/final/final.odb SURVEY=$(ECO_CONE)/survey.tsv LEAVES=$(ECO_CONE)/leaves.tsv \
	  $(PNR) flow/eco/survey.tcl > $(ECO_CONE)/survey.log 2>&1 || (tail -5 $(ECO_CONE)/survey.log; exit 1)
	$(PYTHON) scripts/eco/assign.py --mapped $(ECO_CONE)/mapped.v --leaves $(ECO_CONE)/leaves.tsv --survey $(ECO_CONE)/survey.tsv \
	  --prefix eco_$(ECO_NAME)_ --plan $@

$(ECO_CONE)/route.stamp: FORCE $(ECO_CONE)/plan.tsv
	@echo "$(ECO_LAYERS)" > $(ECO_CONE)/layers.txt
	$(call stamp,$@,$(ECO_CONE)/plan.tsv $(ECO_CONE)/layers.txt flow/eco/apply.tcl flow/eco/route.tcl scripts/eco/splice.py flow/open.tcl flow/nac_slice/settings.tcl)
$(ECO_CONE)/eco.def $(ECO_CONE)/marks.tsv $(ECO_CONE)/changed_nets.tsv $(ECO_CONE)/spares_used.tsv &: $(ECO_CONE)/route.stamp
	$(eco_pnr_env) BASE_DB=$(BUILD)/nac_slice/final/final.odb PLAN=$(ECO_CONE)/plan.tsv CHANGED_NETS=$(ECO_CONE)/changed_nets.tsv \
	  SPARES_USED=$(ECO_CONE)/spares_used.tsv MARKS=$(ECO_CONE)/marks.tsv OUT_DB=$(ECO_CONE)/patched.odb OUT_DEF=$(ECO_CONE)/patched.def \
	  $(PNR) flow/eco/apply.tcl > $(ECO_CONE)/apply.log 2>&1 || (tail -5 $(ECO_CONE)/apply.log; exit 1)
	@grep -h "^eco apply:" $(ECO_CONE)/apply.log
	$(eco_pnr_env) PATCHED_DEF=$(ECO_CONE)/patched.def CHANGED_NETS=$(ECO_CONE)/changed_nets.tsv ECO_LAYERS=$(ECO_LAYERS) \
	  GUIDE=$(ECO_CONE)/route.guide DRC_REPORT=$(ECO_CONE)/route_drc.rpt ROUTED_DEF=$(ECO_CONE)/routed.def \
	  $(PNR) flow/eco/route.tcl > $(ECO_CONE)/route.log 2>&1 || (tail -5 $(ECO_CONE)/route.log; exit 1)
	@grep -h "^eco route:\|Number of violations" $(ECO_CONE)/route.log | tail -2
	@test ! -s $(ECO_CONE)/route_drc.rpt || { echo "eco route: violations in $(ECO_CONE)/route_drc.rpt"; exit 1; }
	$(PYTHON) scripts/eco/splice.py --patched $(ECO_CONE)/patched.def --routed $(ECO_CONE)/routed.def \
	  --changed $(ECO_CONE)/changed_nets.tsv --out $(ECO_CONE)/eco.def

# the changed slice's final database, netlist, constraints, parasitics, GDS and views, as the release's
$(ECO_SLICE)/final.stamp: FORCE $(ECO_CONE)/eco.def
	$(call stamp,$@,$(ECO_CONE)/eco.def $(ECO_CONE)/marks.tsv flow/eco/final.tcl flow/report.tcl flow/open.tcl constraints/nac_slice.sdc)
$(ECO_SLICE)/final/final.odb $(ECO_SLICE)/final/final.def $(ECO_SLICE)/final/final.v $(ECO_SLICE)/final/final.spef $(ECO_SLICE)/final/final.sdc &: $(ECO_SLICE)/final.stamp
	$(eco_pnr_env) ECO_DEF=$(ECO_CONE)/eco.def MARKS=$(ECO_CONE)/marks.tsv $(PNR) flow/eco/final.tcl > $(ECO_SLICE)/12_final.log 2>&1 || \
	  (tail -20 $(ECO_SLICE)/12_final.log; exit 1)
	cp $(ECO_CONE)/spares_used.tsv $(ECO_SLICE)/spares_used.tsv
	cp $(ECO_CONE)/changed_nets.tsv $(ECO_SLICE)/changed_nets.tsv
$(ECO_SLICE)/final/final.gds: $(ECO_SLICE)/final/final.def flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$< -rd top=nac_slice -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(call layout_lefs,nac_slice)" -rd gds="$(call layout_gds,nac_slice)" -rd empty='fakeram.*' > $(ECO_SLICE)/stream.log 2>&1 || (tail -20 $(ECO_SLICE)/stream.log; exit 1)

$(ECO_SLICE)/views.stamp: FORCE $(ECO_SLICE)/final/final.odb
	$(call stamp,$@,$(ECO_SLICE)/final/final.odb $(ECO_SLICE)/final/final.spef flow/views.tcl constraints/nac_slice.sdc)
$(ECO_SLICE)/views/nac_slice.lef $(ECO_SLICE)/views/nac_slice_ss.lib &: $(ECO_SLICE)/views.stamp
	@mkdir -p $(@D)
	$(eco_pnr_env) CORNER=ss $(PNR) flow/views.tcl > $(ECO_SLICE)/views/ss.log 2>&1 || (tail -20 $(ECO_SLICE)/views/ss.log; exit 1)
$(ECO_SLICE)/views/nac_slice_%.lib: $(ECO_SLICE)/views.stamp
	@mkdir -p $(@D)
	$(eco_pnr_env) CORNER=$* $(PNR) flow/views.tcl > $(ECO_SLICE)/views/$*.log 2>&1 || (tail -20 $(ECO_SLICE)/views/$*.log; exit 1)
eco_slice_views := $(ECO_SLICE)/views/nac_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/views/nac_slice_$(corner).lib)

# the top's own layout as released, streamed with the changed slices' layout in it; its other final files are
# copies of release 1.2's, since the sign-off's frozen check refuses a layout that is its own start
ECO_TOP := $(ECO)/nac_top
eco_top_files := $(foreach kind,def v spef sdc,$(ECO_TOP)/final/final.$(kind))
$(eco_top_files): $(ECO_TOP)/final/final.%: $(BUILD)/nac_top/final/final.%
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/final/final.gds: $(BUILD)/nac_top/final/final.def $(ECO_SLICE)/final/final.gds $(ECO_SLICE)/views/nac_slice.lef flow/stream.py
	@mkdir -p $(@D)
	klayout -zz -r flow/stream.py -rd def_file=$< -rd top=nac_top -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(filter-out %/nac_slice.lef,$(call layout_lefs,nac_top)) $(ECO_SLICE)/views/nac_slice.lef" \
	  -rd gds="$(filter-out %/nac_slice/final/final.gds,$(call layout_gds,nac_top)) $(ECO_SLICE)/final/final.gds" \
	  -rd empty='fakeram.*' > $(ECO_TOP)/stream.log 2>&1 || (tail -20 $(ECO_TOP)/stream.log; exit 1)

eco-lldp: $(ECO)/base.txt $(ECO_START)/nac_slice.odb $(ECO_START)/nac_top.odb $(ECO_SLICE)/final/final.gds $(eco_slice_views) $(ECO_TOP)/final/final.gds $(eco_top_files)
	@grep -h "^wns_ps\|^tns_ps\|^worst slack min\|^cells\|^utilization\|^slvt_share" $(ECO_SLICE)/reports/12_final.txt

# the changed register's input path before and after, at SS and FF on extracted parasitics
$(ECO_SLICE)/reports/path_%.txt: $(ECO_CONE)/leaves.tsv flow/eco/path.tcl $(ECO_SLICE)/final/final.odb
	@mkdir -p $(@D)
	$(eco_pnr_env) DB=$(if $(filter base,$*),$(BUILD)/nac_slice,$(ECO_SLICE))/final/final.odb \
	  SPEF=$(if $(filter base,$*),$(BUILD)/nac_slice,$(ECO_SLICE))/final/final.spef LEAVES=$(ECO_CONE)/leaves.tsv REPORT=$@ \
	  $(PNR) flow/eco/path.tcl > $(@D)/path_$*.log 2>&1 || (tail -5 $(@D)/path_$*.log; exit 1)
	@sed 's/^/$*: /' $@
eco-lldp-path: $(ECO_SLICE)/reports/path_base.txt $(ECO_SLICE)/reports/path_eco.txt

# hand-off of the change beside release 1.2's views: the changed slice's layout, netlist, parasitics,
# constraints and views, and the top's layout with the four changed slices in it
eco-lldp-handoff: eco-lldp
	@mkdir -p $(HANDOFF)
	for kind in gds v spef sdc def; do cp $(ECO_SLICE)/final/final.$$kind $(HANDOFF)/nac_slice_$(ECO_NAME).$$kind || exit 1; done
	cp $(ECO_SLICE)/views/nac_slice.lef $(HANDOFF)/nac_slice_$(ECO_NAME).lef
	for corner in $(VIEW_CORNERS); do cp $(ECO_SLICE)/views/nac_slice_$$corner.lib $(HANDOFF)/nac_slice_$(ECO_NAME)_$$corner.lib || exit 1; done
	cp $(ECO_TOP)/final/final.gds $(HANDOFF)/nac_top_$(ECO_NAME)_merged.gds
	cp $(ECO_SLICE)/spares_used.tsv $(HANDOFF)/nac_slice_$(ECO_NAME)_spares_used.tsv

# the sign-off's function groups on the patched copy need the copy first
function-nac_slice_lldp function-nac_top_lldp: $(ECO_SRC)/designs/nac_slice.json

# the project's own checks of the changed design; every step runs, and any failure fails the target
ECO_SCAN_DIR := $(ECO)/scan
eco-lldp-checks: eco-lldp
	@status=0; \
	$(MAKE) eco-lldp-base-bad eco-lldp-cone-bad eco-lldp-path eco-lldp-budgets || status=1; \
	$(MAKE) -f tools/equivalence.mk eco-registers eco-registers-bad equivalence-routed-lldp equivalence-lldp-bad || status=1; \
	$(MAKE) spare-check-lldp spare-check-lldp-bad || status=1; \
	$(MAKE) -f tools/simulation.mk scan-shift xcheck-netlist SLICE_NETLIST=$(ECO_SLICE)/final/final.v SCAN_DIR=$(ECO_SCAN_DIR) || status=1; \
	$(MAKE) -f tools/simulation.mk eco-lldp-mutants || status=1; \
	$(MAKE) check-floorplan-lldp || status=1; \
	$(MAKE) targets-lldp || status=1; \
	exit $$status

# slice budgets in both orientations with the changed slice at the top's four positions, from a folder that
# holds the top's own build and the changed slice's
ECO_BUDGETS_BUILD := $(ECO)/budgets_build
eco-lldp-budgets: eco-lldp
	@mkdir -p $(ECO_BUDGETS_BUILD)
	ln -sfn $(CURDIR)/$(BUILD)/nac_top $(ECO_BUDGETS_BUILD)/nac_top
	ln -sfn $(CURDIR)/$(ECO_SLICE) $(ECO_BUDGETS_BUILD)/nac_slice
	$(MAKE) budgets BUDGETS_BUILD=$(ECO_BUDGETS_BUILD) BUDGETS_DIR=$(ECO)/budgets BUDGETS_DOC=$(ECO)/budgets/slice_budgets.rst \
	  BUDGETS_RUN="$(if $(RUN),$(RUN),the LLDP change on release 1.2)"

# the changed slice's picture, clusters framed and the used spares ringed
$(ECO_SLICE)/layout.png $(ECO_SLICE)/layout_small.png &: $(ECO_SLICE)/final/final.def flow/picture.tcl flow/mark_spares.py flow/eco/mark_used.py flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE=layout STAGE=final/final $(eco_pnr_env) $(OPENROAD) flow/picture.tcl > $(ECO_SLICE)/picture.log 2>&1 || (tail -20 $(ECO_SLICE)/picture.log; exit 1)
	for picture in layout_large layout_small_large; do \
	  $(PYTHON) flow/mark_spares.py $(ECO_SLICE)/final/final.def $(ECO_SLICE)/$$picture.png && \
	  $(PYTHON) flow/eco/mark_used.py $(ECO_SLICE)/final/final.def $(ECO_SLICE)/spares_used.tsv $(ECO_SLICE)/$$picture.png || exit 1; \
	done
	$(PYTHON) flow/shrink_picture.py $(ECO_SLICE)/layout_large.png $(ECO_SLICE)/layout.png 4
	$(PYTHON) flow/shrink_picture.py $(ECO_SLICE)/layout_small_large.png $(ECO_SLICE)/layout_small.png 4
eco-lldp-picture: $(ECO_SLICE)/layout.png

# tables of the change for the integration notes: make eco-lldp-tables RUN="run record NNN, commit ABCDEF"
ECO_DOC := doc/generated/lldp_change.rst
eco-lldp-tables: eco-lldp
	@test -n "$(RUN)" || { echo "eco-lldp-tables: name the run with RUN=..."; exit 1; }
	$(eco_pnr_env) BASE_DB=$(ECO_SLICE)/final/final.odb SURVEY=$(ECO_SLICE)/spares_after.tsv LEAVES=$(ECO_CONE)/leaves.tsv \
	  $(PNR) flow/eco/survey.tcl > $(ECO_SLICE)/spares_after.log 2>&1 || (tail -5 $(ECO_SLICE)/spares_after.log; exit 1)
	$(PYTHON) scripts/eco/tables.py --run "$(RUN)" --used $(ECO_SLICE)/spares_used.tsv --leaves $(ECO_CONE)/leaves.tsv \
	  --survey $(ECO_SLICE)/spares_after.tsv --changed $(ECO_SLICE)/changed_nets.tsv --base-def $(BUILD)/nac_slice/final/final.def \
	  --changed-def $(ECO_SLICE)/final/final.def --layers "M1 V1 M2 V2 M3 V3 M4 V4 M5" --out $(ECO_DOC)
