# Times the hand-off Liberty of one corner on two instances of the macro, as the DSP places them

set corner $::env(CORNER)
set view [string tolower $corner]
set failed 0

proc result {ok name text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr ::failed
    }
}

proc finish {} {
    puts "handoff_timing $::corner: [expr {$::failed ? "$::failed failed" : "all passed"}]"
    exit [expr {$::failed ? 1 : 0}]
}

# Both polarizations
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
read_liberty $::env(HANDOFF)/azalea_cpr_$view.lib
read_verilog $::env(WRAPPER)
link_design azalea_cpr_pair
set macros [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "azalea_cpr" ? [get_full_name $cell] : [continue]}
}]
result [expr {[lsort $macros] eq {u_x u_y}}] "link $corner" \
    "[llength $macros] instances of azalea_cpr ([join [lsort $macros]]), [llength [get_ports *]] ports on the pair"
if {$corner ni {SS FF}} {
    finish
}

# Clocks as the macro's own constraints give them, the core clock at its
# grade's period
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk apb_pclk}]

# Clock at the macro's pin and inside it, midway between early and late
# The DSP's tree must bring the macro's registers level with its own, so the
# budgets count from the pin's arrival plus the model's own insertion.
proc latency {clock} {
    # The report is caught into a global, since the command can't reach a proc's own variable here.
    with_output_to_variable ::latency_report [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    set text $::latency_report
    set rise [lindex [regexp -inline {rise -> rise(.*?)fall -> fall} $text] 1]
    set network [regexp -all -inline -line {^\s*([-0-9.]+)\s+network latency u_x/} $rise]
    if {[llength $network] != 4
            || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $rise -> early late]} {
        puts "FAIL latency $::corner $clock: unparsed report"
        puts $text
        incr ::failed
        finish
    }
    set pin [expr {([lindex $network 1] + [lindex $network 3]) / 2.0}]
    list $pin [expr {($early + $late) / 2.0}] $early $late
}

lassign [latency clk] core_pin core_insertion core_early core_late
lassign [latency apb_clk] apb_pin apb_insertion
puts [format "handoff_timing %s: clk reaches the pins at %.1f ps, the model's insertion %.1f to %.1f ps, midway %.1f ps" \
    $corner $core_pin $core_early $core_late $core_insertion]

# Against the routed top's own clock tree, from the project's clock check
# The model's clock tree paths span every sink behind the pin: from the
# earliest of the SRAM clock pins, which the tree clocks ahead of the registers
# on purpose, and the tiles' registers (the tile's pin plus its view's
# earliest path), to the tiles' latest registers. Their midway is therefore
# not the registers' mean, from which the budgets count. The model's early end
# must match the routed tree's earliest sink, and its span must hold every
# routed register of the top.
set report [open $::env(ROUTED_CLOCK_REPORT)]
set text [read $report]
close $report
set registers [regexp -inline -line "^azalea_cpr $corner: (\\d+) registers, arrival (\[-0-9.\]+) to (\[-0-9.\]+) ps, mean (\[-0-9.\]+) ps" $text]
set srams [regexp -inline -line "^azalea_cpr $corner: (\\d+) SRAM clock pins, arrival (\[-0-9.\]+) to (\[-0-9.\]+) ps" $text]
set blocks [regexp -inline -line "^azalea_cpr $corner: (\\d+) blocks, earliest register (\[-0-9.\]+) ps \\((\\S+)\\)" $text]
if {![llength $registers] || ![llength $srams] || ![llength $blocks]} {
    result 0 "insertion $corner" "no register, SRAM or block clock arrival for $corner in $::env(ROUTED_CLOCK_REPORT)"
    finish
}
lassign $registers -> register_count register_first register_last routed
lassign $srams -> sram_count sram_first
lassign $blocks -> block_count block_first block_name
set model_first [expr {$core_pin + $core_early}]
set model_last [expr {$core_pin + $core_late}]
set routed_first [tcl::mathfunc::min $register_first $sram_first $block_first]
set gap [expr {$model_first - $routed_first}]
result [expr {abs($gap) <= $::env(INSERTION_TOLERANCE)}] "insertion $corner early" [format \
    "model %.1f ps with the pin, routed earliest sink %.1f ps (%d SRAM clock pins from %.1f ps, %d registers from %.1f ps, the registers of %d blocks from %.1f ps in %s), %+.1f ps, limit %s ps" \
    $model_first $routed_first $sram_count $sram_first $register_count $register_first \
    $block_count $block_first $block_name $gap $::env(INSERTION_TOLERANCE)]
result [expr {$model_first <= $register_first && $model_last >= $register_last}] "insertion $corner span" \
    [format "model %.1f to %.1f ps with the pin, routed registers %.1f to %.1f ps" \
        $model_first $model_last $register_first $register_last]
set mean_insertion [expr {$routed - $core_pin}]
puts [format "handoff_timing %s: the registers' mean, %.1f ps, lies %.1f ps after the pin, %+.1f ps from the model's midway" \
    $corner $routed $mean_insertion [expr {$mean_insertion - $core_insertion}]]

proc ports_of {patterns} {
    get_ports [concat {*}[lmap pattern $patterns {list x_$pattern y_$pattern}]]
}

# Worst path of a port group, and how many of its ports have one
proc worst {ports direction delay} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set covered {}
    foreach path $paths {
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        set port [get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
        dict set covered $port 1
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    # A port without a path passes only if the model gives its pin no arc at
    # all, which is an input that nothing inside reads.
    set unused {}
    set missing {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $covered $name]} {
            continue
        }
        regexp {^(x|y)_(.*)$} $name -> instance pin
        set pin [get_pins u_$instance/$pin]
        set arcs [llength [get_timing_edges -from $pin]]
        foreach clock_pin {clk apb_pclk} {
            incr arcs [llength [get_timing_edges -from [get_pins u_$instance/$clock_pin] -to $pin]]
        }
        if {$arcs == 0} {
            lappend unused $name
        } else {
            lappend missing $name
        }
    }
    list $missing $unused {*}$worst
}

# Bus names with their bit counts, for one polarization
proc unused_names {names} {
    set counts {}
    foreach name $names {
        if {[regexp {^x_(\w+?)(\[\d+\])?$} $name -> bus]} {
            dict incr counts $bus
        }
    }
    join [lmap {bus count} $counts {expr {"$bus x$count"}}] ", "
}

foreach {reference core_insertion} [list "model midway" $core_insertion "registers' mean" $mean_insertion] {
    # Budgets of the specification, shifted to the clock at the macro's pins
    # A DSP whose tree balances to the model's midway, and one that balances to
    # the registers' mean as the integration notes give it, must both meet them.
    # name clock period budget pin-latency insertion ports
    # The APB clock has no SRAMs behind it, so its groups are timed once.
    set inputs [list \
        eq_ clk $core_period 400 $core_pin $core_insertion {eq_*} \
        fs_ clk $core_period 450 $core_pin $core_insertion {fs_*}]
    set outputs [list \
        fec_ clk $core_period 500 $core_pin $core_insertion {fec_*}]
    if {$reference eq "model midway"} {
        lappend inputs apb_ apb_clk 10000 5000 $apb_pin $apb_insertion \
            {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}
        lappend outputs apb_ apb_clk 10000 5000 $apb_pin $apb_insertion {apb_prdata* apb_pready apb_pslverr}
    }
    foreach {name clock period budget pin insertion patterns} $inputs {
        set_input_delay -clock $clock -max [expr {$budget + $pin + $insertion}] [ports_of $patterns]
        set_input_delay -clock $clock -min [expr {$pin + $insertion}] [ports_of $patterns]
    }
    foreach {name clock period budget pin insertion patterns} $outputs {
        set_output_delay -clock $clock -max [expr {$budget - $pin - $insertion}] [ports_of $patterns]
        set_output_delay -clock $clock -min [expr {-$pin - $insertion}] [ports_of $patterns]
        set_load 4 [ports_of $patterns]
    }
    set_load 10 [ports_of fec_*]
    foreach {name clock period budget pin insertion patterns} $inputs {
        set ports [ports_of $patterns]
        set count [llength $ports]
        foreach {check delay bound formula} [list \
                setup max [expr {$period - 30 - $budget - $insertion}] [format "%d - 30 - %d - %.1f" $period $budget $insertion] \
                hold min [expr {$insertion - 8}] [format "%.1f - 8" $insertion]] {
            lassign [worst $ports from $delay] missing unused slack at
            if {[llength $missing]} {
                result 0 "budget $corner $name $check, $reference" "[llength $missing] of $count inputs have no $check path [lrange $missing 0 3]"
                continue
            }
            result [expr {$slack >= 0}] "budget $corner $name $check, $reference" [format \
                "%d inputs, worst %s %.1f ps at %s, at most %.1f ps (%s), slack %.1f ps%s" \
                [expr {$count - [llength $unused]}] $check [expr {$bound - $slack}] $at $bound $formula $slack \
                [expr {[llength $unused] ? ", [llength $unused] unread by the model ([unused_names $unused])" : ""}]]
        }
    }

    foreach {name clock period budget pin insertion patterns} $outputs {
        set ports [ports_of $patterns]
        set count [llength $ports]
        foreach {check delay bound formula} [list \
                latest max [expr {$period - 30 - $budget + $insertion}] [format "%d - 30 - %d + %.1f" $period $budget $insertion] \
                earliest min [expr {$insertion + 8}] [format "%.1f + 8" $insertion]] {
            lassign [worst $ports to $delay] missing unused slack at
            if {[llength $missing] || [llength $unused]} {
                set absent [concat $missing $unused]
                result 0 "budget $corner $name $check, $reference" "[llength $absent] of $count outputs have no $check path [lrange $absent 0 3]"
                continue
            }
            set arc [expr {$delay eq "max" ? $bound - $slack : $bound + $slack}]
            set relation [expr {$delay eq "max" ? "at most" : "at least"}]
            result [expr {$slack >= 0}] "budget $corner $name $check, $reference" [format \
                "%d outputs, %s clock to output %.1f ps at %s, %s %.1f ps (%s), slack %.1f ps" \
                $count $check $arc $at $relation $bound $formula $slack]
        }
    }
}

finish
