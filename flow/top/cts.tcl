# azalea_cpr clock tree and timing repair

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl
source flow/common/clock_lead.tcl
source flow/common/scan_order.tcl
source flow/common/spares.tcl

load_corners 4_place $repair_corners
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The SRAMs run on the delay line's advance gate. Left on it, the tree builder
# puts them on one macro tree with the tiles, well ahead of the delay line's
# registers, so their clock pins come off the gate's net for the build and are
# hung on the register tree under that gate afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
}
if {[llength $sram_pins] != 16} {
    error "cts: expected 8 SRAM clock pins, found [expr {[llength $sram_pins] / 2}]"
}
set sram_gate_net [lindex $sram_pins 1]

# Advance gates beside the clk pin
# Each unit's registers spread over most of the L, but placement and the tree
# builder leave its gate in their middle, so the clock ran out to the gate and
# back across the die, and every other branch was padded to match. Next to the
# pin, each gated branch starts at the root.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set gate_x [expr {[$clock_box xMin] - round($advance_gate_offset * $dbu)}]
set gate_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set held {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setLocation $gate_x $gate_y
        $inst setPlacementStatus PLACED
        lappend held $inst
    }
}
puts "cts: [llength $held] advance gates next to the clk pin"

# Tile clock chains
# A tile's clk pin faces a channel or gap without rows, and the tree builder
# reached it in eight or nine hops around the tiles. Since the tile's registers
# lie 158 ps further on, that set the pace for the whole tree. The tree builder
# counts a chain and the tile's tree behind its first buffer, feeds it from the
# root and builds nothing below it.
set chain_master [[ord::get_db] findMaster $tile_clock_buffer]
set chain_nets {}
dict for {tile points} $tile_clock_chains {
    set pin [[$block findInst $tile] findITerm clk]
    set feed [$pin getNet]
    $pin disconnect
    set index 0
    foreach point $points {
        lassign $point x y
        set buffer [odb::dbInst_create $block $chain_master tile_clock_buffer_${tile}_$index]
        set net [odb::dbNet_create $block tile_clock_${tile}_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend held $buffer
        lappend chain_nets [$net getName]
        set feed $net
        incr index
    }
    $pin connect $feed
}
puts "cts: [llength $chain_nets] chain buffers for [dict size $tile_clock_chains] tiles"

# The gates and chain buffers are held FIRM once legal, or the tree builder
# moves them back into the middle of their sinks. The repairs leave the chains
# alone.
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}
set_cts_config -skip_nets $chain_nets
set_dont_touch [get_nets $chain_nets]
set_dont_touch [get_cells tile_clock_buffer_*]

set spare_pins [detach_spare_flops]

# Tree
# One tree from the clk pin on the notch edge reaches the tiles' chains, the
# units' advance gates and the ungated registers. The tiles' pins count with
# the insertion delay that their views give, so the tree reaches them that
# much earlier. apb_clk gets a tree of its own.
set cts_options {}
source_hook cts
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -apply_ndr $cts_ndr_levels \
    {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt

# SRAMs onto the register tree
# Below the advance gate the tree ends in leaf buffers that drive registers.
# Each SRAM gets a buffer of its own, fed sram_clock_lead levels above the
# input of the leaf buffer nearest its clock pin. A leaf buffer alone would
# take the SRAM's 25 fF on top of its registers. The buffer stands halfway
# between the cell that drives its feed and the SRAM's pin. Beside the pin,
# its wire back to the feed loaded the delay line's branch and clocked those
# registers up to 14 ps late (31.1 ps of skew at SS). Beside the driver, the
# SRAMs lost their lead to the long wire on the buffer's output.
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set below [leaf_buffers $output]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

set leaves [leaf_buffers [$block findNet $sram_gate_net]]
if {![llength $leaves]} {
    error "cts: no leaf buffers under $sram_gate_net"
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {pin net_name} $sram_pins {
    lassign [item_location $pin] pin_x pin_y
    set nearest {}
    set best {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [tap_net [[$nearest findITerm A] getNet] $sram_clock_lead]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [[[$feed getFirstOutput] getInst] getLocation] source_x source_y
    $buffer setLocation [expr {($source_x + $pin_x) / 2}] [expr {($source_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$pin getInst] getName] on [$buffer getName] from [$feed getName],\
        [format %.1f [expr {$best / double($::dbu)}]] um from leaf [$nearest getName]"
    incr index
}

attach_spare_flops $spare_pins [[$block findBTerm clk] getNet]

# Scan chains in tree order
# Chains 0 to 15 start at their tile's scan_out pin and end at their port.
# Chain 16 runs from its port through the apb_clk flops.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set pin [[$block findInst u_tile_[expr {$chain / 2}]] findITerm "scan_out\[[expr {$chain % 2}]\]"]
    lappend chains [list [$pin getNet] [item_location $pin] [chain_tail [$block findBTerm "scan_out\[$chain\]"]]]
}
set core_flops [llength [scan_flops_of clk]]
stitch_in_tree_order [[$block findBTerm clk] getNet] $chains $core_flops
set scan_in [$block findBTerm "scan_in\[16\]"]
set chains [list [list [chain_head [$scan_in getNet]] [end_location [list bterm $scan_in]] \
    [chain_tail [$block findBTerm "scan_out\[16\]"]]]]
stitch_in_tree_order [[$block findBTerm apb_pclk] getNet] $chains [llength [scan_flops_of apb_clk]]

detailed_placement
global_connect

# Port budgets against the built tree
read_built_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
check_constrained_top
report_corners cts_tree $repair_corners
report_groups cts_tree $repair_corners

# Repair
# Hold waits for the global route. The estimates here price the clock wires
# by one layer, and on the routed trunks the input registers came some 16 ps
# later against the mean, so hold cells put in here were sized for the wrong
# skew.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corners cts $repair_corners
report_groups cts $repair_corners
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
save_checkpoint 5_cts
