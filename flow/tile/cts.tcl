# cpr_tile clock tree and timing repair

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl

load_corners 4_place $repair_corners
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# One tree from the clk pin through the tile's clock gate. The gate sits on its
# root net, and every register lies behind it.
set cts_options {}
source_hook cts
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt

# Port budgets against the built tree
read_built_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
check_constrained
report_corners cts_tree $repair_corners

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corners cts $repair_corners
save_checkpoint 5_cts
