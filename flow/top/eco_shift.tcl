# azalea_cpr hold ECO on the routed database, scan shift mode

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl

load_corners 6_2_eco $repair_corners
read_built_constraints $::env(SDC_SHIFT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Timing on the routed wires
# Only shift times the scan ports against the clock: the functional mode
# bounds them without a hold check. The chains' first and last flops can
# stand far from the mean arrival that the port budgets count from.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_2_eco_shift.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/6_2_eco_shift.spef
}
check_constrained_top
report_groups eco_shift_before $repair_corners

# Hold repair
remove_fillers
global_route -start_incremental
repair_hold $eco_hold_margin
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/eco_shift_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

set antenna_nets [check_antennas -report_file $reports/eco_shift_antenna.rpt]
if {$antenna_nets} {
    error "antenna: $antenna_nets nets break the rules"
}

# Electrical limits on the routed wires of both passes
close_electrical $build/6_2_eco_closing.spef $repair_corners

save_checkpoint 6_2_eco
