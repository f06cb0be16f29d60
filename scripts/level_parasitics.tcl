# Netlist, parasitics and clock tree state of one level's checkpoint, for the checks that time it

source flow/common/setup.tcl

set stage $::env(LEVEL_STAGE)
set checks $build/checks
file mkdir $checks
if {![file exists $build/$stage.odb]} {
    error "parasitics: $build/$stage.odb is missing"
}

load_checkpoint $stage
read_constraints $::env(SDC_FUNC)
write_verilog $checks/$stage.v

# Clock tree
# A register whose clock pin hangs on the clock port or straight on a clock
# gate has no tree above it. Macros are no sinks of the tree.
proc buffered {net} {
    if {[llength [get_ports -quiet -of_objects $net]]} {
        return 0
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $driver]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return 0
        }
    }
    return 1
}

# Spare flip-flops are counted apart from the registers.
set clock [lindex [get_clocks $::env(CHECK_CLOCK)] 0]
set counts {register 0 spare 0}
set bare {register 0 spare 0}
set nets {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set kind [expr {[regexp {^spare_\d+_\d+$} [get_full_name [$pin instance]]] ? "spare" : "register"}]
    dict incr counts $kind
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
        dict set nets $name [buffered $net]
    }
    if {![dict get $nets $name]} {
        dict incr bare $kind
    }
}
set registers [dict get $counts register]
if {!$registers} {
    error "parasitics: no registers on clock [get_name $clock]"
}
if {[dict get $bare register]} {
    set tree "none ([dict get $bare register] of $registers [get_name $clock] registers hang on the clock port or a clock gate)"
} else {
    set tree "built ($registers [get_name $clock] registers behind buffers)"
}
set spares [dict get $counts spare]
if {$spares} {
    set tree [string replace $tree end end ", $spares spare flip-flops apart, [dict get $bare spare] of them bare)"]
}

# Parasitics
# The final stage's own extraction is taken where it is newer than the
# database. A routed database without one is extracted here, and a placed
# one gets placement estimates. ASAP7 has one set of RC rules, so one file
# serves both corners.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set final_spef $build/$stage.spef
if {[file exists $final_spef] && [file mtime $final_spef] >= [file mtime $build/$stage.odb]} {
    set spef $final_spef
    set source "extracted by the stage"
} elseif {$routed} {
    set spef $checks/$stage.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    set source "extracted from the routed wires"
} else {
    set spef $checks/$stage.spef
    estimate_parasitics -placement -spef_file $spef
    set source "placement estimates, the level is not routed"
}

set file [open $checks/$stage.parasitics w]
puts $file "design $design"
puts $file "stage $stage"
puts $file "netlist $checks/$stage.v"
puts $file "spef $spef"
puts $file "source $source"
puts $file "clock_tree $tree"
close $file
puts "parasitics $design $stage: $source, clock tree $tree"
