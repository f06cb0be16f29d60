# Azalea-CPR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE

BUILD ?= build
THREADS ?= 4
.DEFAULT_GOAL := tile-place

# A failed check keeps its log
.PRECIOUS: $(BUILD)/%/check_floorplan.log

empty :=
space := $(empty) $(empty)
comma := ,

include flow/common/platform.mk
include tools/tools.mk

# Levels
# Each design names its level (the folder of its stage scripts), its constraints
# and the views of the macros it holds. The RTL list comes from designs/NAME.json.
cpr_tile_LEVEL := tile
cpr_tile_SDC_FUNC := constraints/cpr_tile.func.sdc
cpr_tile_SDC_SHIFT := constraints/cpr_tile.shift.sdc
cpr_tile_IMAGE_GROUPS := 0 u_bps_cost_0* 1 u_bps_cost_1* 2 g_lane* 3 u_decider* 4 g_cost*

azalea_cpr_LEVEL := top
azalea_cpr_SDC_FUNC := constraints/azalea_cpr.func.sdc
azalea_cpr_SDC_SHIFT := constraints/azalea_cpr.shift.sdc
azalea_cpr_EXTRA_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(BUILD)/cpr_tile/5_abstract_ss.lib
azalea_cpr_EXTRA_LEFS := $(LEF_DIR)/fakeram7_64x256.lef $(BUILD)/cpr_tile/5_abstract.lef
azalea_cpr_BLACKBOXES := cpr_tile
azalea_cpr_PLACE_INPUTS := flow/top/scan_stitch.tcl
azalea_cpr_BLOCK_VIEWS := $(BUILD)/cpr_tile/5_abstract_ss.lib $(BUILD)/cpr_tile/5_abstract.lef
azalea_cpr_CLOCKS := clk apb_pclk

DESIGN_JSON_cpr_tile ?= designs/cpr_tile.json
DESIGN_JSON_azalea_cpr ?= $(firstword $(wildcard designs/azalea_cpr.json) design.json)

# A level may add to these in flow/<level>/level.mk
-include $(wildcard flow/*/level.mk)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)))

# Environment of every layout script, for the design of the rule ($*)
LEVEL_ENV = DESIGN_NAME=$* LEVEL_BUILD=$(BUILD)/$* LEVEL_FLOW=flow/$($*_LEVEL) SDC_FUNC=$($*_SDC_FUNC) SDC_SHIFT=$($*_SDC_SHIFT) \
	EXTRA_LIBS="$($*_EXTRA_LIBS)" EXTRA_LEFS="$($*_EXTRA_LEFS)"

# Stage stamps
# A stamp holds one hash of a stage's input files and settings, and is rewritten
# only when that hash changes. Stages depend on stamps, not on dates, so a stage
# is redone when what it reads has changed and not when a file was merely touched.
SHARED_INPUTS = tools/tools.mk flow/common/platform.mk

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(SHARED_INPUTS); echo '$(2)'; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

LAYOUT_INPUTS = $(wildcard flow/common/*.tcl) flow/$($*_LEVEL)/settings.tcl $($*_SDC_FUNC) $($*_SDC_SHIFT) \
	$($*_EXTRA_LIBS) $($*_EXTRA_LEFS)
LAYOUT_SETTINGS = THREADS=$(THREADS) $(LEVEL_ENV)

# Synthesis
$(BUILD)/%/1_synth.stamp: $$($$*_BLOCK_VIEWS) FORCE
	$(call stamp,$(call design_files,$*) $(DESIGN_JSON_$*) $($*_SDC_FUNC) $($*_EXTRA_LIBS) tools/synth.tcl,$(LAYOUT_SETTINGS) $($*_BLACKBOXES))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(run_synth)

# Floorplan, with the scan flops swapped in
# A level that holds hardened blocks waits for their views, and reruns when they change.
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $$($$*_BLOCK_VIEWS) FORCE
	$(call stamp,$< flow/$($*_LEVEL)/floorplan.tcl $(LAYOUT_INPUTS) $($*_BLOCK_VIEWS),$(LAYOUT_SETTINGS))

$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.stamp
	$(call run_stage,floorplan)

# Power grid
$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/pdn.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/3_pdn.odb $(BUILD)/%/3_pdn.def: $(BUILD)/%/3_pdn.stamp
	$(call run_stage,pdn)

# Placement: global, scan chains, timing-driven global, repair, detailed
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/place.tcl $($*_PLACE_INPUTS) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def $(BUILD)/%/4_place.v: $(BUILD)/%/4_place.stamp
	$(call run_stage,place)

# Early views of a placed level, for the level above
$(BUILD)/%/5_abstract.stamp: $(BUILD)/%/4_place.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/abstract.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/5_abstract.lef $(BUILD)/%/5_abstract_ss.lib $(BUILD)/%/5_abstract_tt.lib $(BUILD)/%/5_abstract_ff.lib: $(BUILD)/%/5_abstract.stamp
	$(call run_stage,abstract,SS)
	$(call run_stage,abstract,TT)
	$(call run_stage,abstract,FF)

# Equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv.stamp: $(BUILD)/%/4_place.v FORCE
	$(call stamp,$< $(call design_files,$*),$(LAYOUT_SETTINGS))

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.stamp
	$(run_equivalence)
	touch $@

# Floorplan and scan targets on the placed design
$(BUILD)/%/check_floorplan.log: $(BUILD)/%/4_place.odb FORCE
	$(call run_layout_script,scripts/check_floorplan.tcl,$@)
	@grep '^check_floorplan' $@

# Picture of the placed layout, from the DEF
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.def scripts/save_image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.16 IMAGE_GROUPS="$($*_IMAGE_GROUPS)" EXTRA_LEFS="$($*_EXTRA_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl \
	    > $(@D)/logs/image.log 2>&1 || { tail -n 20 $(@D)/logs/image.log; exit 1; }
	test -s $@

# Targets by level
SIGNOFF_CORES ?= 8
SIGNOFF_cpr_tile ?= signoff/cpr_tile.toml
SIGNOFF_azalea_cpr ?= signoff/azalea_cpr.toml

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-abstract $(1)-equiv $(1)-check $(1)-image
.PHONY: $(1)-bench $(1)-early $(1)-signoff
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(1)-floorplan: $(BUILD)/$(2)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(2)/3_pdn.odb
$(1)-place: $(BUILD)/$(2)/4_place.odb
$(1)-abstract: $(BUILD)/$(2)/5_abstract.lef
$(1)-equiv: $(BUILD)/$(2)/equiv.pass
$(1)-check: $(BUILD)/$(2)/check_floorplan.log
$(1)-image: $(BUILD)/$(2)/4_place.png
$(1)-bench:
	signoff run $(SIGNOFF_$(2)) --only lock,design,bench --out $(BUILD)/signoff/$(2).bench
$(1)-function:
	signoff run $(SIGNOFF_$(2)) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(2).function
$(1)-signoff:
	signoff run $(SIGNOFF_$(2))
endef
$(eval $(call level_targets,tile,cpr_tile))
$(eval $(call level_targets,top,azalea_cpr))

# Early sign-off on each level's placed DEF
tile-early: $(BUILD)/cpr_tile/4_place.def
	signoff run $(SIGNOFF_cpr_tile) --early $<

top-early: $(BUILD)/azalea_cpr/4_place.def
	signoff run $(SIGNOFF_azalea_cpr) --early $<

# Reference model: self-check and generated cases up to date
.PHONY: model-check
model-check:
	python3 model/check_model.py

# CI
# Every step runs, in order, and the run fails if any of them failed.
CI_STEPS := model-check top-function tile-function tile-place tile-equiv tile-check tile-early tile-abstract top-place top-early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
