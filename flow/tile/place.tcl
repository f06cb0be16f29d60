# cpr_tile placement

source flow/common/setup.tcl
source flow/tile/settings.tcl

load_checkpoint 3_pdn
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# First global placement, for the chain order
global_placement -density $place_density -skip_routability

# Scan chains
source flow/common/scan_stitch.tcl
global_connect

# Timing-driven global placement
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 1 > $reports/place_global_wns.rpt
report_tns -digits 1 > $reports/place_global_tns.rpt
save_checkpoint 4_1_global

# Port buffers and electrical repair
buffer_ports
repair_design
global_connect

# Spare cells
# They go in after the port buffers and the repair, so that the cover
# reaches those too, and are legalized with the rest.
source flow/common/spares.tcl
place_spare_cells [[[ord::get_db_block] findBTerm clk] getNet]
global_connect
save_checkpoint 4_2_repair

# Detailed placement
detailed_placement
check_placement -verbose
check_supplies

# Timing at the slow corner on placement estimates
estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -min -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_endpoints.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_verilog $build/4_place.v
save_checkpoint 4_place
