# Top scan chains, stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 10.0
source flow/common/scan_order.tcl

proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($::column_width * $::dbu))}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}
}

# Links the flops one after another from the net first, and returns the net
# of the last QN. SDFH has only QN, so every link inverts the shifted data.
proc link_flops {first flops} {
    set previous $first
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    return $previous
}

# Removes a net that nothing reads any more, with the tie cell or buffers
# that drive it.
proc remove_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_constant $input
    }
}

# Chains 0 to 15
# The netlist already leads scan_in[c] into tile c/2 and the tile's chain out
# to scan_out[c]. The top's clk flops are walked in columns from west to east,
# up one column and down the next, and cut into 16 parts that differ by one
# flop at most. The parts follow the tiles, in the order of the tiles from
# west to east, so that no tile input changes from the synthesized netlist
# and the equivalence of the tiles' pins still holds. A chain must not end on
# a synchronizer's first stage, so such a flop moves to the front of its part.
# The database keeps the netlist's escaped brackets in instance names, and the
# match takes both forms: with the plain form alone a synchronizer stayed at
# the end of chain 11 and the sign-off's crossing check failed on it.
set core_flops [serpentine [scan_flops_of clk]]
set part_size [expr {[llength $core_flops] / 16}]
set remainder [expr {[llength $core_flops] % 16}]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst u_tile_[expr {$chain / 2}]]
    lassign [$tile getLocation] x y
    lappend chains [list $chain $tile $x $y]
}
set chains [lsort -integer -index 2 [lsort -integer -index 3 $chains]]

set part 0
foreach entry $chains {
    lassign $entry chain tile
    set first [expr {$part * $part_size + min($part, $remainder)}]
    set last [expr {$first + $part_size + ($part < $remainder) - 1}]
    set flops [lrange $core_flops $first $last]
    set end [lindex $flops end]
    if {[regexp {\.stage\\?\[0\\?\]} [$end getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 $end]
    }

    set tile_pin [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    if {[$tile_pin getNet] ne $port_net || [llength [$port_net getITerms]] != 1} {
        error "scan: scan_out\[$chain\] is not wired straight to [$tile getName]"
    }
    $tile_pin disconnect
    $scan_out disconnect
    odb::dbNet_destroy $port_net
    set link [odb::dbNet_create $block "scan_link_$chain"]
    $tile_pin connect $link
    $scan_out connect [link_flops $link $flops]
    puts "scan: chain $chain holds [llength $flops] top flops after [$tile getName]"
    incr part
}

# Chain 16
# The RTL ties scan_out[16] low until stitching, so the tie cell goes. A chain
# must not end on a synchronizer's first stage, so such a flop moves forward.
set apb_flops [serpentine [scan_flops_of apb_clk]]
set last [lindex $apb_flops end]
if {[regexp {\.stage\\?\[0\\?\]} [$last getName]]} {
    set apb_flops [linsert [lrange $apb_flops 0 end-1] 0 $last]
}
set scan_in [$block findBTerm "scan_in\[16\]"]
if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[16\]"]
}
set scan_out [$block findBTerm "scan_out\[16\]"]
set tied [$scan_out getNet]
$scan_out disconnect
remove_constant $tied
$scan_out connect [link_flops [$scan_in getNet] $apb_flops]
puts "scan: chain 16 holds [llength $apb_flops] flops"

set open [llength [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" ? 1 : [continue]}
}]]
if {$open} {
    error "scan: $open flops are on no chain"
}
