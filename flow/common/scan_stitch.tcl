# Scan chains stitched by location, after a first global placement

set block [ord::get_db_block]
set column_width 5.0
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
# Bands of equal count from south to north, one for each chain
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set band_size [expr {($count + $scan_chains - 1) / $scan_chains}]

# Removes the constant that drives a net: the tie cell and the buffers behind it,
# each as long as nothing else reads its output.
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach pin [$input getITerms] {
                incr loads [$pin isInputSignal]
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                remove_constant_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]

    # Columns from west to east, up one and down the next, so that the chain
    # runs from scan_in on the west edge to scan_out on the east edge.
    set ordered {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {int($x / ($column_width * $dbu))}]
        set rise [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $column $rise]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Links
    # SDFH has only QN, so every link inverts the shifted data.
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_link_${chain}_[$inst getId]"]
    }

    # Chain output
    # The RTL ties scan_out low, so that constant goes and a buffer drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    remove_constant_driver $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $ordered end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $chain holds [llength $ordered] flops"
}
