# cpr_tile clock tree and timing repair

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl
source flow/common/clock_lead.tcl
source flow/common/scan_order.tcl
source flow/common/spares.tcl

load_corners 4_place $repair_corners
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Input registers ahead of the mean
# Every input port is registered inside the tile.
set input_registers [lead_input_registers [get_ports $input_lead_ports] $input_clock_lead]

set spare_pins [detach_spare_flops]

# Tree
# One tree from the clk pin through the tile's clock gate. The gate sits on its
# root net, and every register lies behind it.
set cts_options {}
source_hook cts
lappend cts_options -sink_clustering_size $cts_cluster_size
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt
set block [ord::get_db_block]
attach_spare_flops $spare_pins [[$block findBTerm clk] getNet]

# Scan chains in tree order
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    lappend chains [list [chain_head [$scan_in getNet]] [end_location [list bterm $scan_in]] \
        [chain_tail [$block findBTerm "scan_out\[$chain\]"]]]
}
stitch_in_tree_order [[$block findBTerm clk] getNet] $chains [llength [scan_flops_of clk]]
detailed_placement
global_connect

# Port budgets against the built tree
read_built_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
check_constrained
report_corners cts_tree $repair_corners

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corners cts $repair_corners
save_checkpoint 5_cts
