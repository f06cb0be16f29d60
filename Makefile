# Azalea-CPR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE

# Speed grades
# GRADE=g1100 builds the 1.1 GHz grade: the same levels from the grade's own
# design files, constraints, flow settings and sign-off configurations, in a
# build folder of its own. Without GRADE the 1.0 GHz grade is built.
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))

BUILD ?= build$(if $(GRADE),/$(GRADE))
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
# The tile's shift mode runs at 100 MHz in every grade.
cpr_tile_SDC_FUNC := constraints/cpr_tile$(grade_suffix).func.sdc
cpr_tile_SDC_SHIFT := constraints/cpr_tile.shift.sdc
cpr_tile_IMAGE_GROUPS := 0 u_bps_cost_0* 1 u_bps_cost_1* 2 g_lane* 3 u_decider* 4 g_cost*

# The top reads the routed tile's views. CI sets TILE_VIEWS=4_place_abstract to
# place the top against the placed tile's views instead.
TILE_VIEWS ?= 8_abstract

azalea_cpr_LEVEL := top
azalea_cpr_SDC_FUNC := constraints/azalea_cpr$(grade_suffix).func.sdc
azalea_cpr_SDC_SHIFT := constraints/azalea_cpr$(grade_suffix).shift.sdc
azalea_cpr_EXTRA_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(BUILD)/cpr_tile/$(TILE_VIEWS)_ss.lib
azalea_cpr_EXTRA_LEFS := $(LEF_DIR)/fakeram7_64x256.lef $(BUILD)/cpr_tile/$(TILE_VIEWS).lef
azalea_cpr_BLACKBOXES := cpr_tile
azalea_cpr_PLACE_INPUTS := flow/top/scan_stitch.tcl
azalea_cpr_BLOCK_VIEWS := $(BUILD)/cpr_tile/$(TILE_VIEWS)_ss.lib $(BUILD)/cpr_tile/$(TILE_VIEWS).lef
# The platform ships no layout of the SRAM, so it stays an empty cell in the GDS.
azalea_cpr_EXTRA_GDS := $(BUILD)/cpr_tile/7_final.gds
azalea_cpr_EMPTY_CELLS := fakeram7_64x256
azalea_cpr_CLOCKS := clk apb_pclk

DESIGN_JSON_cpr_tile ?= designs/cpr_tile$(grade_suffix).json
ifdef GRADE
DESIGN_JSON_azalea_cpr ?= designs/azalea_cpr$(grade_suffix).json
else
DESIGN_JSON_azalea_cpr ?= $(firstword $(wildcard designs/azalea_cpr.json) design.json)
endif

# A level may add to these in flow/<level>/level.mk
-include $(wildcard flow/*/level.mk)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)))

# Base of the metal-only ECO
# The top's layout is built from the base's copy of the slip estimator in
# eco/base, as it was signed off before the change, and the ECO stage then
# patches the routed base to the RTL in rtl/. Synthesis, the placed netlist's
# proof and the layout read the base; the final netlist is held to rtl/.
# A speed grade is laid out from rtl/ itself, with no ECO.
ifndef GRADE
azalea_cpr_BASE_FILES = $(patsubst rtl/cpr_slip_estimator.sv,eco/base/cpr_slip_estimator.sv,$(call design_files,azalea_cpr))
endif
layout_files = $(or $($(1)_BASE_FILES),$(call design_files,$(1)))

# Environment of every layout script, for the design of the rule ($*)
# A stage may add settings of its own in STAGE_ENV, kept private to its targets
# so that the stages before it don't inherit them.
LEVEL_ENV = DESIGN_NAME=$* LEVEL_BUILD=$(BUILD)/$* LEVEL_FLOW=flow/$($*_LEVEL) SDC_FUNC=$($*_SDC_FUNC) SDC_SHIFT=$($*_SDC_SHIFT) \
	EXTRA_LIBS="$($*_EXTRA_LIBS)" EXTRA_LEFS="$($*_EXTRA_LEFS)"$(if $(GRADE), GRADE=$(GRADE))$(if $(STAGE_ENV), $(STAGE_ENV))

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

LAYOUT_INPUTS = $(wildcard flow/common/*.tcl) flow/$($*_LEVEL)/settings.tcl $(wildcard flow/$($*_LEVEL)/checks.tcl) \
	$(if $(GRADE),flow/$($*_LEVEL)/$(GRADE).tcl) \
	$(wildcard $(FLOW_HOOKS)/repair.tcl) \
	$($*_SDC_FUNC) $($*_SDC_SHIFT) \
	$($*_EXTRA_LIBS) $($*_EXTRA_LEFS)
LAYOUT_SETTINGS = THREADS=$(THREADS) $(LEVEL_ENV)

# Synthesis
$(BUILD)/%/1_synth.stamp: $$($$*_BLOCK_VIEWS) FORCE
	$(call stamp,$(call layout_files,$*) $(DESIGN_JSON_$*) $($*_SDC_FUNC) $($*_EXTRA_LIBS) tools/synth.tcl,$(LAYOUT_SETTINGS) $($*_BLACKBOXES))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(run_synth)

# The 1.1 GHz grade's tile is synthesized against the 1.0 GHz grade's
# constraints, and its layout closes the shorter cycle. Synthesized against
# 0.909 ns it came out 3.6% larger, 60.8% of the frozen core against the
# specification's starting utilization of 58%, and its routed tile read
# 4 ps less setup slack than the layout's own repair of the smaller netlist.
ifdef GRADE
$(BUILD)/cpr_tile/1_synth.v $(BUILD)/cpr_tile/1_synth.stamp: cpr_tile_SDC_FUNC := constraints/cpr_tile.func.sdc
endif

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

# Clock tree, with timing and hold repair at both corners
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/cts.tcl $(wildcard $(FLOW_HOOKS)/cts.tcl) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/5_cts.odb $(BUILD)/%/5_cts.def: $(BUILD)/%/5_cts.stamp
	$(call run_stage,cts)

# Global route with repair, fill and detailed route
$(BUILD)/%/6_route.stamp: $(BUILD)/%/5_cts.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/route.tcl $(wildcard $(FLOW_HOOKS)/route.tcl) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/6_route.odb $(BUILD)/%/6_route.def: $(BUILD)/%/6_route.stamp
	$(call run_stage,route)

# Timing ECO on the routed database, for a level whose final stage reads it
# The functional mode's pass comes first, then the scan shift mode's.
$(BUILD)/%/6_2_eco.stamp: $(BUILD)/%/6_route.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/eco.tcl flow/$($*_LEVEL)/eco_shift.tcl $(wildcard flow/$($*_LEVEL)/clock_balance.tcl) \
	    $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/6_2_eco.odb $(BUILD)/%/6_2_eco.def: $(BUILD)/%/6_2_eco.stamp
	$(call run_stage,eco)
	$(call run_stage,eco_shift)

# Final database, netlist and parasitics
$(BUILD)/%/7_final.stamp: $(BUILD)/%/6_route.def FORCE
	$(call stamp,$(filter %.def,$^) flow/$($*_LEVEL)/finish.tcl $(wildcard $(FLOW_HOOKS)/finish.tcl) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/7_final.odb $(BUILD)/%/7_final.def $(BUILD)/%/7_final.v $(BUILD)/%/7_final.spef: $(BUILD)/%/7_final.stamp
	$(call run_stage,finish)

# The top's base: the routed layout after its timing ECO, which the
# metal-only ECO starts from and the frozen check compares against
$(BUILD)/%/7_base.stamp: $(BUILD)/%/6_2_eco.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/finish.tcl $(wildcard $(FLOW_HOOKS)/finish.tcl) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/7_base.odb $(BUILD)/%/7_base.def $(BUILD)/%/7_base.v $(BUILD)/%/7_base.spef: private STAGE_ENV = FINAL_NAME=7_base
$(BUILD)/%/7_base.odb $(BUILD)/%/7_base.def $(BUILD)/%/7_base.v $(BUILD)/%/7_base.spef: $(BUILD)/%/7_base.stamp
	$(call run_stage,finish)

# Metal-only ECO on the base
# The patch is mapped onto spare cells, routed in a scratch session with every
# other net held, and spliced back. The final stage then reads the result. The
# scratch session runs up to eco_route_attempts (6) times, each moving the
# taps that broke a rule to their next load pin; once the patch is routed
# clean, the later runs stop at once.
ECO_PATCH := eco/slip_estimator_patch.tcl
ECO_SCRIPTS := $(foreach part,metal_eco metal_eco_route metal_eco_splice,flow/top/$(part).tcl)

$(BUILD)/%/7_eco.stamp: $(BUILD)/%/7_base.def FORCE
	$(call stamp,$< $(ECO_PATCH) $(ECO_SCRIPTS) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/7_eco.odb $(BUILD)/%/7_eco.def: private STAGE_ENV = ECO_BASE=7_base ECO_PATCH=$(ECO_PATCH)
$(BUILD)/%/7_eco.odb $(BUILD)/%/7_eco.def: $(BUILD)/%/7_eco.stamp
	$(call run_stage,metal_eco)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_route)
	$(call run_stage,metal_eco_splice)

# A speed grade's top has no metal-only ECO, and is finished from its timing
# ECO's checkpoint.
ifdef GRADE
$(BUILD)/azalea_cpr/7_final.stamp: $(BUILD)/azalea_cpr/6_2_eco.def
else
$(BUILD)/azalea_cpr/7_final.stamp: $(BUILD)/azalea_cpr/7_eco.def
$(BUILD)/azalea_cpr/7_final.odb $(BUILD)/azalea_cpr/7_final.def $(BUILD)/azalea_cpr/7_final.v $(BUILD)/azalea_cpr/7_final.spef: \
	private STAGE_ENV = FINAL_FROM=7_eco
endif

# Synthesis of the RTL in rtl/, which the sign-off's equivalence holds the
# patched top to
$(BUILD)/%/eco_synth/1_synth.stamp: FORCE
	$(call stamp,$(call design_files,$*) $(DESIGN_JSON_$*) $($*_SDC_FUNC) $($*_EXTRA_LIBS) tools/synth.tcl,$(LAYOUT_SETTINGS) $($*_BLACKBOXES))

$(BUILD)/%/eco_synth/1_synth.v: private SYNTH_FILES = $(call design_files,$*)
$(BUILD)/%/eco_synth/1_synth.v: $(BUILD)/%/eco_synth/1_synth.stamp $$($$*_BLOCK_VIEWS)
	$(run_synth)

# The routed bases of both levels must equal the ones that were signed off
# at the base's commit, whose digests eco/base.sha256 holds. That file is
# written by base-digest-record in a build of the base's commit, whose top
# finished the base as 7_final.
BASE_DEFS := $(BUILD)/cpr_tile/7_final.def $(BUILD)/azalea_cpr/7_base.def

.PHONY: base-digest base-digest-bad base-digest-record
base-digest-record:
	sha256sum $(BUILD)/cpr_tile/7_final.def $(BUILD)/azalea_cpr/7_final.def \
	    | sed -e 's|  $(BUILD)/|  build/|' -e 's|azalea_cpr/7_final|azalea_cpr/7_base|' > eco/base.sha256
	cat eco/base.sha256

base-digest: $(BASE_DEFS)
	sed 's| build/| $(BUILD)/|' eco/base.sha256 | sha256sum --check --strict

# The same comparison must fail on a copy of the top's base with one cell moved.
base-digest-bad: $(BASE_DEFS)
	@mkdir -p $(BUILD)/base_digest_bad
	perl -pe 'if (!$$done && /^\s+- \S+ \S+ .*\+ PLACED \( (\d+) /) { s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 54) . " "/e; $$done = 1 }' \
	    $(BUILD)/azalea_cpr/7_base.def > $(BUILD)/base_digest_bad/7_base.def
	! sed -e 's| build/cpr_tile/| $(BUILD)/cpr_tile/|' -e 's| build/azalea_cpr/| $(BUILD)/base_digest_bad/|' eco/base.sha256 \
	    | sha256sum --check --strict

# The final routed layouts of the 1.0 GHz grade must equal release 1.2's,
# whose digests eco/final.sha256 holds, written by final-digest-record in a
# build of the release commit. A speed grade may change no byte of them.
FINAL_DEFS := $(BUILD)/cpr_tile/7_final.def $(BUILD)/azalea_cpr/7_final.def

.PHONY: final-digest final-digest-record
final-digest-record: $(FINAL_DEFS)
	sha256sum $(FINAL_DEFS) | sed -e 's|  $(BUILD)/|  build/|' > eco/final.sha256
	cat eco/final.sha256

final-digest: $(FINAL_DEFS)
	sed 's| build/| $(BUILD)/|' eco/final.sha256 | sha256sum --check --strict

# GDS, merged with the cells' layouts by KLayout
$(BUILD)/%/7_final.gds: $(BUILD)/%/7_final.def flow/common/stream.py $$($$*_EXTRA_GDS)
	klayout -zz -rd def_file=$< -rd gds=$@ -rd top=$* -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $($*_EXTRA_LEFS))" -rd cells="$(CELL_GDS) $($*_EXTRA_GDS)" -rd empty_cells="$($*_EMPTY_CELLS)" \
	    -r flow/common/stream.py > $(@D)/logs/gds.log 2>&1 || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@tail -n 1 $(@D)/logs/gds.log

# Views of a routed level for the level above, one corner a session
$(BUILD)/%/8_abstract.stamp: $(BUILD)/%/7_final.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/abstract.tcl $(wildcard $(FLOW_HOOKS)/abstract.tcl) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/8_abstract.lef $(BUILD)/%/8_abstract_ss.lib $(BUILD)/%/8_abstract_tt.lib $(BUILD)/%/8_abstract_ff.lib: $(BUILD)/%/8_abstract.stamp
	$(call run_stage,abstract,SS)
	$(call run_stage,abstract,TT)
	$(call run_stage,abstract,FF)

# Outline and pins of each level's LEF against release 1.2's
# The tables flow/LEVEL/release_1_2_pins.txt are written by lef-pins-record
# from the LEFs of a 1.0 GHz build of release 1.2. The tile's table also
# places a speed grade's tile pins.
LEF_PINS = python3 scripts/lef_pins.py $(BUILD)/$(1)/8_abstract.lef --macro $(1)

.PHONY: lef-pins-record lef-compare lef-compare-bad
lef-pins-record: $(BUILD)/cpr_tile/8_abstract.lef $(BUILD)/azalea_cpr/8_abstract.lef
	$(call LEF_PINS,cpr_tile) --source "release 1.2" --write flow/tile/release_1_2_pins.txt
	$(call LEF_PINS,azalea_cpr) --source "release 1.2" --write flow/top/release_1_2_pins.txt

lef-compare: $(BUILD)/cpr_tile/8_abstract.lef $(BUILD)/azalea_cpr/8_abstract.lef
	@failed=0; \
	$(call LEF_PINS,cpr_tile) --reference flow/tile/release_1_2_pins.txt || failed=$$((failed + 1)); \
	$(call LEF_PINS,azalea_cpr) --reference flow/top/release_1_2_pins.txt || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The comparison must fail on a copy of the top's LEF with fec_valid moved
# 0.192 um, four pin tracks, along the south edge.
lef-compare-bad: $(BUILD)/azalea_cpr/8_abstract.lef
	@mkdir -p $(BUILD)/lef_compare_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, moved = re.subn(r"(PIN fec_valid\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)", \
	        lambda m: m.group(1) + " ".join(f"{float(v) + d:.3f}" for v, d in zip(m.groups()[1:], (0.192, 0, 0.192, 0))), text, count=1); \
	    moved or sys.exit("lef-compare-bad: no fec_valid pin in " + sys.argv[1]); \
	    open(sys.argv[2], "w").write(text)' $< $(BUILD)/lef_compare_bad/azalea_cpr.lef
	! python3 scripts/lef_pins.py $(BUILD)/lef_compare_bad/azalea_cpr.lef --macro azalea_cpr \
	    --reference flow/top/release_1_2_pins.txt > $(BUILD)/lef_compare_bad/compare.log
	grep -E '^(PASS|FAIL) lef_' $(BUILD)/lef_compare_bad/compare.log
	grep -q '^FAIL lef_pins azalea_cpr: 1 of' $(BUILD)/lef_compare_bad/compare.log

# Views of the placed level, for the placement of the level above in CI
# Its pins are fixed at the floorplan, so the level above is placed against the
# same outline and pins as with the routed views.
$(BUILD)/%/4_place_abstract.stamp: $(BUILD)/%/4_place.def FORCE
	$(call stamp,$< flow/$($*_LEVEL)/abstract.tcl flow/$($*_LEVEL)/abstract_placed.tcl $(wildcard $(FLOW_HOOKS)/abstract.tcl) \
	    $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD)/%/4_place_abstract.lef $(BUILD)/%/4_place_abstract_ss.lib $(BUILD)/%/4_place_abstract_tt.lib \
	    $(BUILD)/%/4_place_abstract_ff.lib: $(BUILD)/%/4_place_abstract.stamp
	$(call run_stage,abstract_placed,SS)
	$(call run_stage,abstract_placed,TT)
	$(call run_stage,abstract_placed,FF)

# Equivalence of the placed netlist with the RTL
$(BUILD)/%/equiv.stamp: $(BUILD)/%/4_place.v FORCE
	$(call stamp,$< $(call layout_files,$*),$(LAYOUT_SETTINGS))

$(BUILD)/%/equiv.pass: private EQ_FILES = $(call layout_files,$*)
$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.stamp
	$(run_equivalence)
	touch $@

# Equivalence of the final netlists with the RTL
# The sign-off's own comparison leaves some compare points to random cycles, so
# the routed netlist of each level, after its ECO stages, gets the same proof
# as the placed one. It reads the netlist where the layout left it and rebuilds
# nothing, so a missing netlist fails the proof.
$(BUILD)/%/final_equiv.pass: FORCE
	@rm -f $@
	$(call run_equivalence,$(@D)/7_final.v,eq_final,routed)
	touch $@

# The same proof on a copy of a final netlist with one gate changed, which must fail
$(BUILD)/%/changed_equiv.pass: FORCE
	@rm -f $@
	$(call run_equivalence,$(@D)/changed_gate/7_final.v,eq_changed,routed)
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

# Picture of the routed layout, with the signal routing
# Wires are drawn in dark shades, or they bury the highlighted units. They also
# give the picture hundreds of thousands of blended colors, so it is cut down
# to 64 of them to keep the file small.
ROUTE_LAYERS := M1:\#696969 M2:\#483d8b M3:\#8b0000 M4:\#556b2f M5:\#a0522d M6:\#008080 M7:\#708090
cpr_tile_ROUTE_LAYERS := $(filter-out M7:%,$(ROUTE_LAYERS))
azalea_cpr_ROUTE_LAYERS := $(ROUTE_LAYERS)
azalea_cpr_IMAGE_GROUPS := 0 u_input_stage* 1 u_feeder* 2 u_delay_line* 3 u_phase_network* 3 u_pilot_check* 4 u_output_stage*

$(BUILD)/%/7_final.png: $(BUILD)/%/7_final.def scripts/save_image.tcl
	@mkdir -p $(@D)/logs
	DEF=$< IMAGE=$@ IMAGE_WIDTH=1300 IMAGE_LAYERS="$($*_ROUTE_LAYERS)" IMAGE_GROUPS="$($*_IMAGE_GROUPS)" EXTRA_LEFS="$($*_EXTRA_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl \
	    > $(@D)/logs/image_route.log 2>&1 || { tail -n 20 $(@D)/logs/image_route.log; exit 1; }
	magick $@ -dither None -colors 64 PNG8:$@

# Congestion picture of the top's spine
# The route stage writes the router's capacity and usage of every gcell once the
# repair's incremental route is done, next to the 6_1_global checkpoint, and
# the picture is drawn from that map.
$(BUILD)/azalea_cpr/spine_congestion.png: $(BUILD)/%/spine_congestion.png: $(BUILD)/%/6_route.def scripts/congestion_image.py
	python3 scripts/congestion_image.py --map $(@D)/reports/route_congestion.csv --def $(@D)/6_1_global.def \
	    --lef $($*_EXTRA_LEFS) --design $* --width 1300 -o $@
	magick $@ -dither None -colors 64 PNG8:$@

.PHONY: tile-route-image top-route-image top-spine-image
tile-route-image: $(BUILD)/cpr_tile/7_final.png
top-route-image: $(BUILD)/azalea_cpr/7_final.png
top-spine-image: $(BUILD)/azalea_cpr/spine_congestion.png

# Targets by level
# SIGNOFF_FLAGS passes more options to the sign-off runs of make signoff and
# the level targets, such as --record or --release.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_cpr_tile ?= signoff/cpr_tile$(grade_suffix).toml
SIGNOFF_azalea_cpr ?= signoff/azalea_cpr$(grade_suffix).toml

# The sign-off command's reports, by the names of its configurations
SIGNOFF_REPORTS := build/signoff
signoff_report = $(SIGNOFF_REPORTS)/$(1)$(grade_suffix)/$(or $(2),report.json)

# A hardened block's sign-off run must come first: the top's power and drop
# take each tile's load from it, and count none without it.
ifdef GRADE
azalea_cpr_SIGNOFF_NEEDS := $(call signoff_report,cpr_tile)
else
azalea_cpr_SIGNOFF_NEEDS := $(call signoff_report,cpr_tile) $(BUILD)/azalea_cpr/eco_synth/1_synth.v \
	$(BUILD)/azalea_cpr/7_base.def
endif

$(SIGNOFF_REPORTS)/%/report.json:
	@echo "signoff: $@ is missing; run the sign-off of $* first, or the level above counts no power for it"
	@exit 1

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-abstract $(1)-equiv $(1)-check $(1)-image
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-slack
.PHONY: $(1)-bench $(1)-early $(1)-signoff
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(1)-floorplan: $(BUILD)/$(2)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(2)/3_pdn.odb
$(1)-place: $(BUILD)/$(2)/4_place.odb
$(1)-cts: $(BUILD)/$(2)/5_cts.odb
$(1)-route: $(BUILD)/$(2)/6_route.odb
$(1)-final: $(BUILD)/$(2)/7_final.odb
$(1)-gds: $(BUILD)/$(2)/7_final.gds
$(1)-abstract: $(BUILD)/$(2)/8_abstract.lef
$(1)-equiv: $(BUILD)/$(2)/equiv.pass
$(1)-check: $(BUILD)/$(2)/check_floorplan.log
$(1)-image: $(BUILD)/$(2)/4_place.png
$(1)-bench:
	signoff run $(SIGNOFF_$(2)) --only lock,design,bench --out $(BUILD)/signoff/$(2).bench
$(1)-function:
	signoff run $(SIGNOFF_$(2)) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(2).function
$(1)-slack: $(BUILD)/$(2)/7_final.def
	signoff run $(SIGNOFF_$(2)) --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff/$(2).slack
$(1)-signoff: $(BUILD)/$(2)/7_final.gds $$($(2)_SIGNOFF_NEEDS)
	signoff run $(SIGNOFF_$(2)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
endef
$(eval $(call level_targets,tile,cpr_tile))
$(eval $(call level_targets,top,azalea_cpr))

# Views of the routed top for the level above: LEF, Liberty of each corner,
# netlist, parasitics and constraints
.PHONY: top-views
top-views: $(BUILD)/azalea_cpr/8_abstract.lef $(BUILD)/azalea_cpr/7_final.v $(BUILD)/azalea_cpr/7_final.spef

# Hand-off set
# The signed-off top's views for the DSP, gathered into $(HANDOFF) with a
# manifest. Only the constraints are written here, from the routed database.
# Every other view is taken as the build left it, and one that is missing or
# empty fails the target. HANDOFF_COMMIT names the commit that built the
# layout, if the checkout has moved on since.
HANDOFF := $(BUILD)/handoff
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)

$(BUILD)/%/8_func.sdc: export HANDOFF_MODE := func
$(BUILD)/%/8_shift.sdc: export HANDOFF_MODE := shift

$(BUILD)/%/8_func.sdc: FORCE
	$(call run_layout_script,flow/$($*_LEVEL)/handoff_sdc.tcl,$(@D)/logs/handoff_sdc_func.log)
	test -s $@

$(BUILD)/%/8_shift.sdc: FORCE
	$(call run_layout_script,flow/$($*_LEVEL)/handoff_sdc.tcl,$(@D)/logs/handoff_sdc_shift.log)
	test -s $@

.PHONY: handoff
handoff: $(BUILD)/azalea_cpr/8_func.sdc $(BUILD)/azalea_cpr/8_shift.sdc
	python3 scripts/handoff_collect.py --build $(BUILD) --out $(HANDOFF) \
	    --commit $(HANDOFF_COMMIT) --checkout $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo +changes)

# Read-back of the hand-off set, as the level above reads it
# The views are checked against each other, the pin table and the notch, and
# the Liberty of each corner is timed on two instances against the budgets.
# The routed top's clock insertion comes from the clock check of the final
# stage (make check-clocks CHECK_STAGE=7_final).
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
# The core clock's period of the grade (ps), as its functional constraints give it
CORE_PERIOD_PS := $(if $(GRADE),909,1000)
INSERTION_TOLERANCE_PS := 5

define handoff_timing
	CORNER=$(1) CORE_PERIOD=$(CORE_PERIOD_PS) HANDOFF=$(2) WRAPPER=$(HANDOFF_CHECK)/wrapper.v KIT_LIBS="$(filter %INVBUF_LVT_$(1)_nldm_220122.lib.gz,$(LIBS_$(1)))" \
	    ROUTED_CLOCK_REPORT=$(BUILD)/azalea_cpr/checks/7_final_clock_tree.rpt INSERTION_TOLERANCE=$(INSERTION_TOLERANCE_PS) \
	    sta -no_splash -exit scripts/handoff_timing.tcl || failed=$$((failed + 1));
endef

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	$(HANDOFF_PYTHON) scripts/handoff_readback.py $(HANDOFF) --wrapper $(HANDOFF_CHECK)/wrapper.v || failed=$$((failed + 1)); \
	$(foreach corner,SS TT FF,$(call handoff_timing,$(corner),$(HANDOFF))) \
	echo "handoff-check: $$failed of 4 steps failed"; \
	test $$failed -eq 0

# The same read-back must fail on a LEF with fs_pilot_valid moved 5 um into the notch,
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(PIN fs_pilot_valid\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)", \
	        lambda m: m.group(1) + " ".join(f"{float(v) + d:.3f}" for v, d in zip(m.groups()[1:], (0, 5, 0, 5))), text, count=1); \
	    open(sys.argv[2], "w").write(text)' $(HANDOFF)/azalea_cpr.lef $(HANDOFF_CHECK)/moved_pin.lef
	! $(HANDOFF_PYTHON) scripts/handoff_readback.py $(HANDOFF) --lef $(HANDOFF_CHECK)/moved_pin.lef \
	    > $(HANDOFF_CHECK)/moved_pin.log
	grep -E '^(PASS|FAIL) (pin_places|notch lef)' $(HANDOFF_CHECK)/moved_pin.log
	grep -q '^FAIL notch lef' $(HANDOFF_CHECK)/moved_pin.log
	grep -q '^FAIL pin_places' $(HANDOFF_CHECK)/moved_pin.log
# and the timing read-back must fail on a clock check report whose earliest
# sinks, the SRAM clock pins, the registers and the blocks' registers, all come
# 20 ps later than the routed top's.
	test -s $(HANDOFF_CHECK)/wrapper.v
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    later = lambda m: m.group(1) + f"{float(m.group(2)) + 20:.1f}"; \
	    patterns = [r"^(azalea_cpr SS: \d+ SRAM clock pins, arrival )([-0-9.]+)", r"^(azalea_cpr SS: \d+ registers, arrival )([-0-9.]+)", \
	        r"^(azalea_cpr SS: \d+ blocks, earliest register )([-0-9.]+)"]; \
	    counts = [re.subn(p, later, text, count=1, flags=re.M)[1] for p in patterns]; \
	    [text := re.sub(p, later, text, count=1, flags=re.M) for p in patterns]; \
	    counts == [1, 1, 1] or sys.exit("late_sram: a sink line is missing from " + sys.argv[1]); \
	    open(sys.argv[2], "w").write(text)' $(BUILD)/azalea_cpr/checks/7_final_clock_tree.rpt $(HANDOFF_CHECK)/late_sram.rpt
	! CORNER=SS CORE_PERIOD=$(CORE_PERIOD_PS) HANDOFF=$(HANDOFF) WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
	    KIT_LIBS="$(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(LIBS_SS))" ROUTED_CLOCK_REPORT=$(HANDOFF_CHECK)/late_sram.rpt \
	    INSERTION_TOLERANCE=$(INSERTION_TOLERANCE_PS) sta -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/late_sram.log
	grep -E '^(PASS|FAIL) insertion SS' $(HANDOFF_CHECK)/late_sram.log
	grep -q '^FAIL insertion SS early' $(HANDOFF_CHECK)/late_sram.log

# Early sign-off on each level's placed DEF
tile-early: $(BUILD)/cpr_tile/4_place.def
	signoff run $(SIGNOFF_cpr_tile) -j $(THREADS) --early $<

top-early: $(BUILD)/azalea_cpr/4_place.def
	signoff run $(SIGNOFF_azalea_cpr) -D tile_views=$(TILE_VIEWS) -j $(THREADS) --early $<

# Reference model: self-check and generated cases up to date
.PHONY: model-check
model-check:
	python3 model/check_model.py

# Scan shift simulation
# The chains are traced in a level's netlist, with its blocks' netlists after it,
# and a pattern is shifted through each of them. SCAN_NETLISTS_<design> can name
# other netlists, such as the final ones.
cpr_tile_SCAN_CHAINS := 2
azalea_cpr_SCAN_CHAINS := 17
SCAN_NETLISTS_cpr_tile ?= $(BUILD)/cpr_tile/4_place.v
SCAN_NETLISTS_azalea_cpr ?= $(BUILD)/azalea_cpr/4_place.v $(SCAN_NETLISTS_cpr_tile)
SCAN_BENCH := tb/cpr_scan_shift_tb.sv
SIM_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv rtl/sim/fakeram7_64x256.sv

.PRECIOUS: $(BUILD)/%/scan/shift.log $(BUILD)/azalea_cpr/four_state.log $(BUILD)/azalea_cpr/four_state_final/sim.log

$(BUILD)/%/scan/cells.v: $$(SCAN_NETLISTS_$$*) scripts/cell_models.py
	python3 scripts/cell_models.py $(SCAN_NETLISTS_$*) --kit $(PLATFORM_DIR)/verilog/stdcell \
	    --skip $(basename $(notdir $(SIM_MODELS))) -o $@

$(BUILD)/%/scan/chains.hex $(BUILD)/%/scan/wrapper.sv: $(BUILD)/%/scan/cells.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $(SCAN_NETLISTS_$*) --top $* --models $< $(SIM_MODELS) \
	    --chains $($*_SCAN_CHAINS) --table $(@D)/chains.hex --wrapper $(@D)/wrapper.sv --report $(@D)/chains.txt

$(BUILD)/%/scan/shift.log: $(BUILD)/%/scan/chains.hex $(SCAN_BENCH) FORCE
	$(run_scan_shift)

.PHONY: tile-scan top-scan
tile-scan: $(BUILD)/cpr_tile/scan/shift.log
top-scan: $(BUILD)/azalea_cpr/scan/shift.log

# Four-state simulation of the top RTL
# Both resets are applied from the start with eq_valid low, then released, and
# the first lines of the workload case follow. FOUR_STATE_CASE (a case folder)
# and FOUR_STATE_LINES choose another case and length.
FOUR_STATE_BENCH := tb/cpr_tb_apb_master.sv tb/cpr_four_state_tb.sv

$(BUILD)/azalea_cpr/four_state.log: FORCE
	$(run_four_state)

.PHONY: four-state
four-state: $(BUILD)/azalea_cpr/four_state.log

# The same simulation on the final netlists of the top and the tile, with the
# cells' own models, so that the patched top is run from X as well
FOUR_STATE_NETLISTS := $(BUILD)/azalea_cpr/7_final.v $(BUILD)/cpr_tile/7_final.v

$(BUILD)/azalea_cpr/four_state_final/cells.v: scripts/cell_models.py FORCE
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(FOUR_STATE_NETLISTS) --kit $(PLATFORM_DIR)/verilog/stdcell \
	    --skip $(basename $(notdir $(SIM_MODELS))) -o $@

$(BUILD)/azalea_cpr/four_state_final/sim.log: $(BUILD)/azalea_cpr/four_state_final/cells.v FORCE
	$(run_four_state_netlist)

.PHONY: final-four-state
final-four-state: $(BUILD)/azalea_cpr/four_state_final/sim.log

# CI
# The steps of a lane run one after another, and the lanes run side by side.
# Every layout step of a grade stays in one lane, because two makes that check
# the same stage stamp at once can fail on its temporary file. The 1.1 GHz
# grade's lanes build in their own folder, so they share no stamp with the
# 1.0 GHz grade's. The top is placed against the placed tile's views, which
# carry their own names. Every step runs, its output is kept in
# $(BUILD)/ci/LANE.STEP.log, and the run fails if any step failed.
LAYOUT_CI_STEPS := tile-place tile-equiv tile-check tile-early tile-scan \
	tile-abstract-placed top-place top-equiv top-check top-early top-scan
CI_LANES := top tile layout g1100_top g1100_tile g1100_layout
CI_STEPS_top := top-function
CI_STEPS_tile := tile-function model-check four-state
CI_STEPS_layout := $(LAYOUT_CI_STEPS)
CI_STEPS_g1100_top := top-function
CI_STEPS_g1100_tile := tile-function
CI_STEPS_g1100_layout := $(LAYOUT_CI_STEPS)
CI_SETTINGS_top := SIGNOFF_CORES=5
CI_SETTINGS_tile := SIGNOFF_CORES=2 THREADS=2
CI_SETTINGS_layout := THREADS=3 TILE_VIEWS=4_place_abstract
CI_SETTINGS_g1100_top := GRADE=g1100 SIGNOFF_CORES=5
CI_SETTINGS_g1100_tile := GRADE=g1100 SIGNOFF_CORES=2 THREADS=2
CI_SETTINGS_g1100_layout := GRADE=g1100 THREADS=3 TILE_VIEWS=4_place_abstract
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))
CI_LOGS := $(BUILD)/ci

.PHONY: ci tile-abstract-placed
tile-abstract-placed: $(BUILD)/cpr_tile/4_place_abstract.lef

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && : > $(CI_LOGS)/failed; \
	begin=$$(date +%s); \
	run_lane() { \
	    lane=$$1; \
	    settings=$$2; \
	    shift 2; \
	    for step in "$$@"; do \
	        log=$(CI_LOGS)/$$lane.$$step.log; \
	        echo "ci: $$lane $$step started"; \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$settings $$step > $$log 2>&1; then \
	            echo "ci: $$lane $$step passed in $$(($$(date +%s) - start)) s"; \
	        else \
	            echo "ci: $$lane $$step failed in $$(($$(date +%s) - start)) s, last lines of $$log:"; \
	            tail -n 20 $$log; \
	            echo $$lane.$$step >> $(CI_LOGS)/failed; \
	        fi; \
	    done; \
	}; \
	$(foreach lane,$(CI_LANES),run_lane $(lane) "$(CI_SETTINGS_$(lane))" $(CI_STEPS_$(lane)) & ) \
	wait; \
	failed=$$(wc -l < $(CI_LOGS)/failed); \
	echo "ci: $$(($(words $(CI_STEPS)) - failed)) passed, $$failed failed in $$(($$(date +%s) - begin)) s"; \
	test $$failed -eq 0 || { echo "ci: failed: $$(cat $(CI_LOGS)/failed | tr '\n' ' ')"; exit 1; }

# Project checks
# The targets that the sign-off command doesn't measure, each with a PASS or
# FAIL line per figure. They read the checkpoint that CHECK_STAGE names in
# every level (CHECK_STAGE_<design> for one level) and rebuild nothing, so
# a missing checkpoint or report fails the check.
CHECK_STAGE ?= 4_place
CHECK_STAGE_cpr_tile ?= $(CHECK_STAGE)
CHECK_STAGE_azalea_cpr ?= $(CHECK_STAGE)
CHECK_TOP := azalea_cpr
CHECK_LEVELS := cpr_tile azalea_cpr
CHECK_CLOCK := clk

# Limits
SLVT_LIMIT_PCT := 32
IR_SHARE_PCT := 1.5
IR_LIMIT_PCT := 3

# The specification states no limit for the clock tree, so these are ours. Each
# side of a path loses 5% of the clock path that it doesn't share to derates,
# so 400 ps from the top's clk pin to the farthest register can cost 40 ps of
# a cycle. A tile gets half of that. Skew within a level, and between the
# tiles' registers, is held to the 30 ps that the sign-off allows at port
# registers on ASAP7.
CLOCK_SKEW_LIMIT_PS := 30
BLOCK_SPREAD_LIMIT_PS := 30
# The 1.1 GHz grade's tile is held to 190 ps, under the 197 ps of release 1.2.
cpr_tile_INSERTION_LIMIT_PS := $(if $(GRADE),190,200)
azalea_cpr_INSERTION_LIMIT_PS := 400

# Spare cells: every other cell within reach of a spare gate or flip-flop, and
# the spares' share of the placed cells
cpr_tile_SPARE_REACH_UM := 15
azalea_cpr_SPARE_REACH_UM := 25
SPARE_SHARE_PCT := 0.5 2

# Delay cells, the kit's HB cells and hold repair's buffers, at half of
# release 1.0's 461 in the tile and 14,579 at the top
cpr_tile_DELAY_CELL_LIMIT := 230
azalea_cpr_DELAY_CELL_LIMIT := 7289

# The top's center, which the tiles' costs reach and their phases leave
FLAT_CENTER := u_phase_network.* u_pilot_check.* u_slip_estimator.*

CHECK_LOGS := check_parasitics check_clock_tree check_spine check_flat_timing check_slvt_share check_spare_cells \
	check_ir_share delay_cells
.PRECIOUS: $(foreach log,$(CHECK_LOGS),$(BUILD)/%/$(log).log)

$(foreach log,$(CHECK_LOGS),$(BUILD)/%/$(log).log): export LEVEL_STAGE = $(CHECK_STAGE_$*)
$(foreach log,$(CHECK_LOGS),$(BUILD)/%/$(log).log): export CHECK_CLOCK := $(CHECK_CLOCK)

# Netlist, parasitics and clock tree state of a level's checkpoint
$(BUILD)/%/check_parasitics.log: FORCE
	$(call run_layout_script,scripts/level_parasitics.tcl,$@)
	@tail -n 1 $@

# Clock tree of a level, and of its blocks as its clock pin sees them
$(BUILD)/%/check_clock_tree.log: export EXTRA_LIBS_SS = $($*_EXTRA_LIBS)
$(BUILD)/%/check_clock_tree.log: export EXTRA_LIBS_FF = $(subst _ss.lib,_ff.lib,$($*_EXTRA_LIBS))
$(BUILD)/%/check_clock_tree.log: export CHECK_BLOCKS = $($*_BLACKBOXES)
$(BUILD)/%/check_clock_tree.log: export CLOCK_SKEW_LIMIT = $(CLOCK_SKEW_LIMIT_PS)
$(BUILD)/%/check_clock_tree.log: export CLOCK_INSERTION_LIMIT = $($*_INSERTION_LIMIT_PS)
$(BUILD)/%/check_clock_tree.log: export BLOCK_SPREAD_LIMIT = $(BLOCK_SPREAD_LIMIT_PS)
$(BUILD)/%/check_clock_tree.log: export SRAM_MASTERS := fakeram7_*

$(BUILD)/%/check_clock_tree.log: $(BUILD)/%/check_parasitics.log FORCE
	$(call run_layout_script,scripts/clock_tree.tcl,$@)
	@cat $(@D)/checks/$(CHECK_STAGE_$*)_clock_tree.rpt

# Flat timing of the top, each block copy with its own parasitics
# The blocks come in as netlists, so their timing views are left out.
$(BUILD)/%/check_flat_timing.log: export FLAT_LEVELS = $(BUILD)/$*/checks/$(CHECK_STAGE_$*).parasitics \
	$(foreach block,$($*_BLACKBOXES),$(BUILD)/$(block)/checks/$(CHECK_STAGE_$(block)).parasitics)
$(BUILD)/%/check_flat_timing.log: export FLAT_MACRO_LIBS = $(filter-out $($*_BLOCK_VIEWS),$($*_EXTRA_LIBS))
$(BUILD)/%/check_flat_timing.log: export FLAT_CENTER := $(FLAT_CENTER)

$(BUILD)/%/check_flat_timing.log: $(BUILD)/%/check_parasitics.log \
	    $$(foreach block,$$($$*_BLACKBOXES),$(BUILD)/$$(block)/check_parasitics.log) FORCE
	$(call run_layout_script,scripts/flat_timing.tcl,$@)
	@cat $(@D)/checks/$(CHECK_STAGE_$*)_flat_timing.rpt

# Global-route overflow in the top's spine bands
$(BUILD)/%/check_spine.log: FORCE
	$(call run_layout_script,scripts/spine_congestion.tcl,$@)
	@cat $(@D)/checks/$(CHECK_STAGE_$*)_spine.rpt

# SLVT share of each level and of the whole design
$(BUILD)/%/check_slvt_share.log: FORCE
	@mkdir -p $(@D)
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) \
	    --lef $(CELL_LEFS) $(sort $(foreach level,$(CHECK_LEVELS),$($(level)_EXTRA_LEFS))) \
	    $(foreach level,$(CHECK_LEVELS),--level $(level) $(BUILD)/$(level)/$(CHECK_STAGE_$(level)).def) \
	    > $@ || { cat $@; exit 1; }
	@cat $@

# Spare cells of a level: mix, clusters, area, share and reach
# The list of spares goes to checks/, for their pricing by the sign-off's power.
spare_check = python3 scripts/spare_cells.py --design $(1) --def $(2) --lef $(CELL_LEFS) $($(1)_EXTRA_LEFS) \
	--reach $($(1)_SPARE_REACH_UM) --share $(SPARE_SHARE_PCT)

$(BUILD)/%/check_spare_cells.log: FORCE
	@mkdir -p $(@D)/checks
	$(call spare_check,$*,$(@D)/$(CHECK_STAGE_$*).def) --list $(@D)/checks/$(CHECK_STAGE_$*)_spare_cells.tsv \
	    > $@ || { cat $@; exit 1; }
	@cat $@

# The check must fail on a copy of a level's DEF without the cells of one
# cluster. The cluster is the one that the check finds alone in reach of the
# most cells, unless SPARE_BAD_CLUSTER names another.
SPARE_BAD_LEVEL ?= cpr_tile
SPARE_BAD_CLUSTER ?=
SPARE_BAD := $(BUILD)/$(SPARE_BAD_LEVEL)/checks/spare_cluster_removed
SPARE_BAD_SOURCE := $(BUILD)/$(SPARE_BAD_LEVEL)/$(CHECK_STAGE_$(SPARE_BAD_LEVEL)).def

.PHONY: check-spares-bad
check-spares-bad:
	@mkdir -p $(dir $(SPARE_BAD))
	$(call spare_check,$(SPARE_BAD_LEVEL),$(SPARE_BAD_SOURCE)) > $(SPARE_BAD).source.log || true
	cluster=$(or $(SPARE_BAD_CLUSTER),$$(sed -n 's/^Cluster \([0-9]*\) alone reaches.*/\1/p' $(SPARE_BAD).source.log)); \
	test -n "$$cluster" || { echo "check-spares-bad: no cluster is alone in reach of a cell"; exit 1; }; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); prefix = re.escape(f"spare_{sys.argv[3]}_"); \
	    text, removed = re.subn(rf"^[ \t]*- {prefix}(?:\d+|tie) [^;]*;\n", "", text, flags=re.M); \
	    removed or sys.exit(f"no cluster {sys.argv[3]} in {sys.argv[1]}"); \
	    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", text, count=1, flags=re.M); \
	    text = re.sub(rf"\(\s*{prefix}(?:\d+|tie)\s+\w+\s*\)", "", text); \
	    open(sys.argv[2], "w").write(text); print(f"{removed} cells of cluster {sys.argv[3]} removed")' \
	    $(SPARE_BAD_SOURCE) $(SPARE_BAD).def $$cluster
	! $(call spare_check,$(SPARE_BAD_LEVEL),$(SPARE_BAD).def) > $(SPARE_BAD).log
	grep -E '^(PASS|FAIL) spare_' $(SPARE_BAD).log
	grep -q '^FAIL spare_reach' $(SPARE_BAD).log
	@rm -f $(SPARE_BAD).def

# Static IR drop of each level from its sign-off report, and of the levels together
$(BUILD)/%/check_ir_share.log: FORCE
	@mkdir -p $(@D)
	python3 scripts/ir_share.py --share $(IR_SHARE_PCT) --limit $(IR_LIMIT_PCT) \
	    $(foreach level,$(CHECK_LEVELS),--level $(level)$(grade_suffix) $(call signoff_report,$(level))) \
	    > $@ || { cat $@; exit 1; }
	@cat $@

# Delay cells of each level against its limit, by the class of hold path that they serve
$(BUILD)/%/delay_cells.log: export EXTRA_LIBS_FF = $(subst _ss.lib,_ff.lib,$($*_EXTRA_LIBS))
$(BUILD)/%/delay_cells.log: export CHECK_BLOCKS = $($*_BLACKBOXES)
$(BUILD)/%/delay_cells.log: export SRAM_MASTERS := fakeram7_*
$(BUILD)/%/delay_cells.log: export DELAY_CELL_LIMIT = $($*_DELAY_CELL_LIMIT)

$(BUILD)/%/delay_cells.log: $(BUILD)/%/check_parasitics.log FORCE
	$(call run_layout_script,scripts/delay_cells.tcl,$@)
	@cat $(@D)/checks/$(CHECK_STAGE_$*)_delay_cells.rpt

# Worst setup slack at SS by class of path, on each level's checkpoint
$(BUILD)/%/path_classes.log: export LEVEL_STAGE = $(CHECK_STAGE_$*)
$(BUILD)/%/path_classes.log: export CHECK_CLOCK := $(CHECK_CLOCK)

$(BUILD)/%/path_classes.log: FORCE
	$(call run_layout_script,scripts/path_classes.tcl,$@)
	@cat $(@D)/checks/$(CHECK_STAGE_$*)_path_classes.rpt

.PHONY: path-classes
path-classes: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/path_classes.log)

# Power of the spares in each level's sign-off, priced by the lists that the
# spare check writes for the routed levels (make check-spares CHECK_STAGE=7_final)
.PHONY: spare-power
spare-power:
	python3 scripts/spare_power.py $(foreach level,$(CHECK_LEVELS),--level $(level) \
	    $(BUILD)/$(level)/checks/7_final_spare_cells.tsv $(call signoff_report,$(level),power/instances.tsv))

.PHONY: check-slvt check-spares check-clocks check-flat check-ir check-spine delay-cells checks
check-slvt: $(BUILD)/$(CHECK_TOP)/check_slvt_share.log
check-spares: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/check_spare_cells.log)
check-clocks: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/check_clock_tree.log)
check-flat: $(BUILD)/$(CHECK_TOP)/check_flat_timing.log
check-ir: $(BUILD)/$(CHECK_TOP)/check_ir_share.log
check-spine: $(BUILD)/$(CHECK_TOP)/check_spine.log
delay-cells: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/delay_cells.log)

# Every check runs, and the run fails if any of them failed.
CHECKS := check-slvt check-spares check-clocks check-flat check-ir check-spine delay-cells

checks:
	@failed=0; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check || { failed=$$((failed + 1)); echo "checks: $$check failed"; }; \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

# Final netlists of both levels against their RTL
# Both levels run, and the target fails if either failed.
.PHONY: final-equiv final-equiv-bad
final-equiv:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(BUILD)/$$level/final_equiv.pass; then \
	        echo "final-equiv: $$level passed in $$(($$(date +%s) - start)) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "final-equiv: $$level failed in $$(($$(date +%s) - start)) s"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The proof must find a difference in a copy of a final netlist in which the gate
# that drives one register is swapped for a cell with the same pins (an OA21 for
# an AO21, say). By default that register holds a product bit of lane 0's
# derotator in the tile. CHANGED_GATE_LEVEL and CHANGED_GATE_REGISTER choose
# another, such as azalea_cpr and u_phase_network.window_sum[1500].
CHANGED_GATE_LEVEL ?= cpr_tile
CHANGED_GATE_REGISTER ?= g_lane[0].u_derotator.u[15]

final-equiv-bad:
	@mkdir -p $(BUILD)/$(CHANGED_GATE_LEVEL)/changed_gate
	python3 scripts/change_gate.py $(BUILD)/$(CHANGED_GATE_LEVEL)/7_final.v --register '$(CHANGED_GATE_REGISTER)' \
	    -o $(BUILD)/$(CHANGED_GATE_LEVEL)/changed_gate/7_final.v
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(BUILD)/$(CHANGED_GATE_LEVEL)/changed_equiv.pass; then \
	    echo "final-equiv-bad: the proof passed on the changed netlist"; \
	    exit 1; \
	fi; \
	echo "final-equiv-bad: the proof failed in $$(($$(date +%s) - start)) s"
	$(call equivalence_difference,$(BUILD)/$(CHANGED_GATE_LEVEL)/eq_changed)

# Full sign-off
# Rebuilds both levels to GDS with their views, runs the sign-off command on
# the tile and then the top, and the project's own checks on the routed
# levels: the targets the command doesn't measure, scan shift through the
# final netlists, the equivalence of the final netlists with the RTL and the
# four-state simulation. The spares are priced by the sign-off's power, and the
# spare check is seen failing on a DEF without one of its clusters. Last, the
# hand-off set is gathered and read back, and the read-back is seen failing on
# a pin moved into the notch and a late SRAM clock.
# The 1.0 GHz grade's routed bases and final layouts are held to their
# digests. A speed grade's LEFs are held to the 1.0 GHz grade's outline and
# pins, and that comparison is seen failing on a pin moved.
# Every step runs, and the run fails if any failed.
ifdef GRADE
SIGNOFF_LAYOUT_STEPS := lef-compare lef-compare-bad
else
SIGNOFF_LAYOUT_STEPS := base-digest base-digest-bad final-digest
endif
SIGNOFF_STEPS := tile-gds tile-abstract top-gds top-views $(SIGNOFF_LAYOUT_STEPS) tile-signoff top-signoff \
	four-state final-four-state final-scan final-equiv final-checks spare-power final-spares-bad \
	handoff handoff-check handoff-check-bad

.PHONY: final-scan final-checks final-spares-bad signoff
final-scan:
	$(MAKE) --no-print-directory tile-scan top-scan \
	    SCAN_NETLISTS_cpr_tile=$(BUILD)/cpr_tile/7_final.v \
	    SCAN_NETLISTS_azalea_cpr="$(BUILD)/azalea_cpr/7_final.v $(BUILD)/cpr_tile/7_final.v"

final-checks:
	$(MAKE) --no-print-directory checks CHECK_STAGE=7_final

final-spares-bad:
	$(MAKE) --no-print-directory check-spares-bad CHECK_STAGE=7_final

signoff:
	@passed=0; failed=0; started=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    step_start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "signoff: $$step passed in $$(( $$(date +%s) - step_start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "signoff: $$step failed in $$(( $$(date +%s) - step_start )) s"; \
	    fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed, $$(( $$(date +%s) - started )) s"; \
	test $$failed -eq 0
