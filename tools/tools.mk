# Tool commands and their recipes for the Makefile

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# Output files carry no version stamp, so that equal inputs give equal files
export EDA_NO_STAMP := 1

# Settings of the layout tool that OpenROAD lacks, sourced by the stage of the same name
export FLOW_HOOKS := tools/hooks

# Synthesis of design $*, into $(@D)/synth
define run_synth
	@mkdir -p $(@D)/synth $(@D)/logs
	DESIGN_TOP=$* DESIGN_FILES="$(or $(SYNTH_FILES),$(call layout_files,$*))" SDC_FUNC=$($*_SDC_FUNC) \
	SYNTH_DIR=$(@D)/synth EXTRA_LIBS="$($*_EXTRA_LIBS)" BLACKBOXES="$($*_BLACKBOXES)" THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(@D)/logs/synth.log || true
	cp $(@D)/synth/$*.v $@
endef

# Layout stage $(1) of design $*, from flow/<level>/$(1).tcl, at corner $(2) (SS if none)
define run_stage
	@mkdir -p $(@D)/logs
	$(LEVEL_ENV) CORNER=$(or $(2),SS) $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/$($*_LEVEL)/$(1).tcl \
	    > $(@D)/logs/$(1)$(if $(2),_$(2)).log 2>&1 || { tail -n 30 $(@D)/logs/$(1)$(if $(2),_$(2)).log; exit 1; }
endef

# One of the project's own layout scripts, on design $*
define run_layout_script
	@mkdir -p $(@D)/logs
	$(LEVEL_ENV) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) \
	    > $(2) 2>&1 || { cat $(2); exit 1; }
endef

# Equivalence of a netlist of design $* with its RTL
# $(1) is the netlist, the placed one if none is given, and $(2) the job's folder
# in the level's build (eq if none). $(3) marks a routed netlist.
# The checker refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one folder down. Scan is compared
# in functional mode: scan_en is held low, and scan_out, which the RTL ties low,
# is taken off both sides. With several clocks the control rule is off, so
# glitches and crossings are left to the sign-off.
EQ_DIR = $(realpath $(@D))/$(or $(2),eq)
EQ_NETLIST = $(or $(1),$(@D)/4_place.v)

# The checker reads its libraries from EQ_DIR, so their paths are made absolute.
# A missing file keeps its name and fails the check.
EQ_LIBS = $(foreach lib,$(LIBS_SS) $($*_EXTRA_LIBS),$(or $(realpath $(lib)),$(abspath $(lib))))

# A routed netlist holds fill, decap and tap cells, which have no signal pins and
# which no library defines, so the checker would drop them by a guess. Their
# instances are taken out of its copy instead, found by their class in the cell
# LEFs, and the job gets no_guess, which refuses anything else that would be
# dropped or guessed. An instance of one of them that has a connection is left
# in, so it is refused too.
EQ_PHYSICAL_CELLS = $(shell awk '/^MACRO/ {name = $$2} /^ *CLASS CORE (SPACER|WELLTAP) *;/ {print name}' $(CELL_LEFS))
EQ_PHYSICAL_PATTERN = ^\s*(?:$(subst $(space),|,$(strip $(EQ_PHYSICAL_CELLS))))\s+\S+\s*\(\s*\)\s*;\s*\n

define run_equivalence
	@test -s $(EQ_NETLIST) || { echo "equivalence: $(EQ_NETLIST) is missing"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(LIBS_SS) $($*_EXTRA_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(or $(EQ_FILES),$(call design_files,$*)) \
	    > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/\boutput(\s*\[[^]]*\])?\s*scan_out;/wire$$1 scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	$(if $(3),perl -0 -i -ne '$$count = s/$(EQ_PHYSICAL_PATTERN)//mg || 0; print; print STDERR "$$count fill$(comma) decap and tap instances taken out\n"' \
	    $(EQ_DIR)/in/net.v)
	cp -r $(@D)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$*'" \
	    "verilog_design2_top: '$*'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma)$(space),$(strip $(or $($*_CLOCKS),clk)))]" \
	    $(if $(word 2,$($*_CLOCKS)),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    $(if $(3),"no_guess: true") \
	    "budget_wall_s: 1200" \
	    "report_json: eqcheck.json" \
	    > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -n 30 eqcheck.log; exit 1; }
	@tail -n 3 $(EQ_DIR)/eqcheck.log
endef

# A job that must find a difference, in folder $(1)
# Only a verdict of not equivalent (exit 1) counts, since a refusal, a crash or
# no answer shows nothing about the netlist.
define equivalence_difference
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log || { tail -n 5 $(1)/eqcheck.log; exit 1; }
	@grep -m 4 -E 'Found difference|Verdict' $(1)/eqcheck.log
endef

# Version lines for tools/README.rst
tool-versions:
	@$(GATESYN) --version | head -n 1
	@$(LAYPNR) -version
	@$(EQCHECK) --version | head -n 1
	@$(POPPY) --version | head -n 1

# Scan shift simulation of design $*, on the chains traced into $(@D)
# The cell models carry no timing, so paths and timing checks are off.
define run_scan_shift
	$(POPPY) sim $(@D)/cells.v $(SIM_MODELS) $(SCAN_NETLISTS_$*) $(@D)/wrapper.sv $(SCAN_BENCH) \
	    --top $(basename $(notdir $(SCAN_BENCH))) -G CHAINS=$($*_SCAN_CHAINS) -nospecify --timescale 1ns/1ps \
	    --threads $(THREADS) +chains=$(@D)/chains.hex > $@ 2>&1 || { tail -n 30 $@; exit 1; }
	@tail -n 1 $@
endef

# Four-state simulation of the top RTL, from X
define run_four_state
	@mkdir -p $(@D)
	$(POPPY) sim $(call design_files,azalea_cpr) $(SIM_MODELS) $(FOUR_STATE_BENCH) \
	    --top $(basename $(notdir $(lastword $(FOUR_STATE_BENCH)))) --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	    $(addprefix +case=,$(FOUR_STATE_CASE)) $(addprefix +lines=,$(FOUR_STATE_LINES)) > $@ 2>&1 \
	    || { tail -n 30 $@; exit 1; }
	@tail -n 2 $@
endef

# Four-state simulation of the final netlists of both levels, from X
define run_four_state_netlist
	$(POPPY) sim $(@D)/cells.v $(SIM_MODELS) $(FOUR_STATE_NETLISTS) $(FOUR_STATE_BENCH) \
	    --top $(basename $(notdir $(lastword $(FOUR_STATE_BENCH)))) -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	    --seed 1 $(addprefix +case=,$(FOUR_STATE_CASE)) $(addprefix +lines=,$(FOUR_STATE_LINES)) > $@ 2>&1 \
	    || { tail -n 30 $@; exit 1; }
	@tail -n 2 $@
endef
