# cpr_tile routing

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl

load_corners 5_cts $repair_corners
read_built_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook route

# Global route
# Without -allow_congestion the router stops on any overflow that it can't remove.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global $repair_corners

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
recover_power_above $power_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners route_repair $repair_corners
save_checkpoint 6_1_global

# Fill
# Every row is filled ahead of detailed routing, so the router sees the decaps'
# M1 shapes and the fill can't break spacing to wires already drawn.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

# Antennas
# The ASAP7 LEF states no antenna rules and the kit has no diode, so there is
# nothing to repair. The check stays so that a rule set with them stops here.
set antenna_nets [check_antennas -report_file $build/reports/route_antenna.rpt]
if {$antenna_nets} {
    error "antenna: $antenna_nets nets break the rules"
}

save_checkpoint 6_route
