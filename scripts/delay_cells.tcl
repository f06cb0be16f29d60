# Delay cells of a level against its limit, by the class of hold path that they serve, at FF

set limit $::env(DELAY_CELL_LIMIT)
if {![string is integer -strict $limit]} {
    error "delay_cells: no limit for $::env(DESIGN_NAME) (DELAY_CELL_LIMIT '$limit')"
}

set facts {}
set path $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE).parasitics
if {![file exists $path]} {
    error "delay_cells: $path is missing"
}
set file [open $path]
foreach line [split [read $file] \n] {
    if {[regexp {^(\w+) (.*)$} $line -> key value]} {
        dict set facts $key $value
    }
}
close $file
foreach key {design netlist spef clock_tree} {
    if {![dict exists $facts $key]} {
        error "delay_cells: $path has no $key"
    }
}
if {![string match built* [dict get $facts clock_tree]]} {
    error "delay_cells: [dict get $facts design] has no clock tree at $::env(LEVEL_STAGE)"
}
set design [dict get $facts design]

# The level alone at FF, as its own hold repair and sign-off see it
foreach lib [concat $::env(LIBS_FF) $::env(EXTRA_LIBS_FF)] {
    read_liberty $lib
}
read_verilog [dict get $facts netlist]
link_design $design
read_spef [dict get $facts spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Delay cells
# The kit's delay cells (HB*) are counted wherever they stand. Hold repair
# also takes plain buffers, and those are known by the names that it gives
# its cells (hold<number>). Spare cells are counted apart and never against
# the limit, whatever their master.
set delay_cells {}
set spares {cells 0 buffers 0}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^spare_\d+_(\d+|tie)$} $name]} {
        dict incr spares cells
        if {[regexp {^(BUF|HB|INV)} $master]} {
            dict incr spares buffers
        }
        continue
    }
    if {[string match HB*xp67_* $master] || [regexp {^hold\d+$} $name]} {
        dict set delay_cells $name [expr {[string match HB* $master] ? "HB" : "BUF"}]
    }
}
if {![dict size $delay_cells]} {
    error "delay_cells: $design has no delay cell"
}

# Classes
# A cell takes the class of the worst hold path through it. Tile ports are
# the pins of the hardened blocks at the top, and the block's own ports when
# the level is the block. Port names carry no hierarchy separator, pin names do.
set classes {sram scan input_port block_in block_out other unconstrained}
set titles {
    sram          "SRAM inputs"
    scan          "Scan links"
    input_port    "Input ports, zero min delay"
    block_in      "Tile ports, into a tile"
    block_out     "Tile ports, out of a tile"
    other         "Other register to register"
    unconstrained "No hold path in this mode"
}
set block_masters $::env(CHECK_BLOCKS)
set at_block [expr {![llength $block_masters]}]

proc master_of {pin name} {
    if {[string first / $name] < 0} {
        return ""
    }
    get_property [get_cells -of_objects $pin] ref_name
}

proc class_of {start start_name end end_name} {
    set start_master [master_of $start $start_name]
    set end_master [master_of $end $end_name]
    set end_pin [lindex [split $end_name /] end]
    if {[string match $::env(SRAM_MASTERS) $end_master]} {
        return sram
    }
    if {$end_pin in {SI SE} || [string match scan_* $end_pin] || [string match scan_* [lindex [split $start_name /] end]]} {
        return scan
    }
    if {$start_master eq ""} {
        return [expr {$::at_block ? "block_in" : "input_port"}]
    }
    if {$end_master eq "" && $::at_block} {
        return block_out
    }
    if {$end_master in $::block_masters} {
        return block_in
    }
    if {$start_master in $::block_masters} {
        return block_out
    }
    return other
}

set counts {}
set paths {}
foreach class $classes {
    dict set counts $class {HB 0 BUF 0 area 0.0}
}
# Each cell's class is also listed, for a pricing by the sign-off's power of
# each instance (scripts/delay_cell_power.py).
file mkdir $::env(LEVEL_BUILD)/checks
set cell_list [open $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE)_delay_cells.tsv w]
puts $cell_list "instance\tkind\tclass"
dict for {name kind} $delay_cells {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -through $output -path_delay min]
    if {[llength $ends]} {
        set path_end [lindex $ends 0]
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set class [class_of $start $start_name $end $end_name]
        dict set paths $class $end_name $end
    } else {
        set class unconstrained
    }
    set area [get_property [get_lib_cells -of_objects $cell] area]
    dict set counts $class $kind [expr {[dict get $counts $class $kind] + 1}]
    dict set counts $class area [expr {[dict get $counts $class area] + $area}]
    puts $cell_list "$name\t$kind\t$class"
}
close $cell_list

# Hold requirement of each path end, from its report
# The launch is the clock arrival at the start register, or the input delay
# at a port. The capture is the clock arrival at the end, and the
# requirement adds the uncertainty, the pessimism removal and the hold time.
proc measure {end} {
    with_output_to_variable text {report_checks -to $end -path_delay min -format full_clock_expanded -digits 2}
    set lines [split $text \n]
    set split_at [lsearch -regexp $lines {data arrival time}]
    if {$split_at < 0} {
        error "delay_cells: no data arrival in the report to [get_full_name $end]"
    }
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
        error "delay_cells: no startpoint in the report to [get_full_name $end]"
    }
    set launch {}
    set previous {}
    set delay_cell_delay 0.0
    foreach line [lrange $lines 0 $split_at-1] {
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+)} $line -> incr time object]} {
            continue
        }
        if {$launch eq "" && ($object eq $start || [string first $start/ $object] == 0)} {
            set launch $previous
        }
        if {$launch ne "" && [dict exists $::delay_cells [lindex [split $object /] 0]]} {
            set delay_cell_delay [expr {$delay_cell_delay + $incr}]
        }
        set previous $time
    }
    set capture {}
    set hold {}
    set previous {}
    foreach line [lrange $lines $split_at+1 end] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$} $line -> incr time description]} {
            if {[string match "*clock uncertainty*" $description] && $capture eq ""} {
                set capture $previous
            }
            if {[string match "*library hold time*" $description] || [string match "*output external delay*" $description]} {
                set hold $incr
            }
            set previous $time
        }
    }
    if {![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> arrival]
            || ![regexp -line {^\s*(-?[\d.]+)\s+data required time} $text -> required]
            || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]
            || $launch eq "" || $capture eq "" || $hold eq ""} {
        error "delay_cells: unparsed report to [get_full_name $end]"
    }
    list $launch $capture $hold [expr {$required - $launch}] $delay_cell_delay \
        [expr {$arrival - $launch - $delay_cell_delay}] $slack
}

file mkdir $::env(LEVEL_BUILD)/checks
set report [open $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE)_delay_cells.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}

say "delay_cells: $design at $::env(LEVEL_STAGE), FF, [dict size $delay_cells] delay cells"
say ""
say [format "%-30s %7s %7s %7s %10s %9s" Class HB BUF Cells "Area um2" "Path ends"]
set total {HB 0 BUF 0 area 0.0}
foreach class $classes {
    set row [dict get $counts $class]
    set ends [expr {[dict exists $paths $class] ? [dict size [dict get $paths $class]] : 0}]
    say [format "%-30s %7d %7d %7d %10.2f %9d" [dict get $titles $class] [dict get $row HB] [dict get $row BUF] \
        [expr {[dict get $row HB] + [dict get $row BUF]}] [dict get $row area] $ends]
    foreach key {HB BUF area} {
        dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
    }
}
say [format "%-30s %7d %7d %7d %10.2f" Total [dict get $total HB] [dict get $total BUF] \
    [expr {[dict get $total HB] + [dict get $total BUF]}] [dict get $total area]]
say "Spare cells apart, not counted: [dict get $spares cells], [dict get $spares buffers] of them buffers or inverters"

# Requirement by class, as means over the worst path to each end
say ""
say "Hold at FF by class, means over the path ends and the least slack (ps)"
say [format "%-30s %9s %9s %9s %11s %11s %11s %8s %8s" Class Launch Capture "Hold time" "Required" \
    "Delay cells" "Other data" Slack Least]
foreach class $classes {
    if {![dict exists $paths $class]} {
        continue
    }
    set sums {0 0 0 0 0 0 0}
    set count 0
    set least {}
    dict for {end_name end} [dict get $paths $class] {
        set values [measure $end]
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
        incr count
        set slack [lindex $values end]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    say [format "%-30s %9.1f %9.1f %9.1f %11.1f %11.1f %11.1f %8.1f %8.1f" [dict get $titles $class] \
        {*}[lmap sum $sums {expr {$sum / $count}}] $least]
}

# Total against the limit
set cells [expr {[dict get $total HB] + [dict get $total BUF]}]
say ""
say [format "%s delay_cells %s %s: %d cells, limit %d" [expr {$cells <= $limit ? "PASS" : "FAIL"}] \
    $design $::env(LEVEL_STAGE) $cells $limit]
close $report
exit [expr {$cells > $limit}]
