# azalea_cpr timing ECO on the routed database, functional mode

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl
source flow/top/clock_balance.tcl

load_corners 6_route $repair_corners
read_built_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Timing on the routed wires
# The last misses after routing come from wires that the global routes
# estimated short, such as the SRAMs' write data, which reach two banks.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_2_eco_routed.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/6_2_eco_routed.spef
}

# Clock balance
# Round by round the registers' spread at SS and FF is narrowed on the routed
# wires, and the changed clock nets are routed and extracted again. The hold
# repair below then sees the balanced tree.
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    set raised [raise_late_branch clk $repair_corners $clock_balance_least_gain]
    if {![llength $raised]} {
        set raised [resize_branches clk $repair_corners $clock_resize_least_gain $clock_buffer_sizes 6]
    }
    if {![llength $raised]} {
        set raised [delay_early_branch clk $repair_corners $clock_resize_least_gain [lindex $clock_buffer_sizes 0] 6]
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    if {![llength $raised]} {
        break
    }
    detailed_route \
        -output_drc $reports/eco_clock_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/6_2_eco_routed.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build/6_2_eco_routed.spef
    }
}
check_constrained_top
report_groups eco_func_before $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_func_electrical.rpt

# Edits
# Fill comes out so that new cells find room, and the router then finishes
# only the nets that the edits touched. The delay cells stay barred here,
# since a few that hold repair put on heavily loaded nets broke their own
# slew and load limits.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# Power recovery above a floor
# The setup repairs of the earlier stages leave slack on most paths, and the
# cells that they sized up for it draw power. Giving all of it back saved
# 0.54 mW in release 1.1 but left setup at SS at +8.3 ps, too little for any
# later change, so the slack is given back only down to a floor. Hold is
# repaired after it.
recover_power_above $eco_power_margin
repair_hold $eco_hold_margin
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

detailed_route \
    -output_drc $reports/eco_func_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

set antenna_nets [check_antennas -report_file $reports/eco_func_antenna.rpt]
if {$antenna_nets} {
    error "antenna: $antenna_nets nets break the rules"
}

save_checkpoint 6_2_eco
