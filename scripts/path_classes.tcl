# Worst setup slack at SS by class of path, on a level's final checkpoint and
# its own extraction, for comparing the grades

source flow/common/setup.tcl
source $::env(LEVEL_FLOW)/settings.tcl
source flow/common/stages.tcl

set stage $::env(LEVEL_STAGE)
set checks $build/checks
file mkdir $checks
foreach file [list $build/$stage.odb $build/$stage.spef] {
    if {![file exists $file]} {
        error "path_classes: $file is missing"
    }
}

load_checkpoint $stage
read_built_constraints $::env(SDC_FUNC)
read_spef $build/$stage.spef

# Classes, first match wins
# Each rule is a class name, the end it tests (start or end) and a pattern on
# that end's instance or port name. A clock gate's enable is told by its cell.
set rules(cpr_tile) {
    {clock-gate enables} gate {}
    {derotator products} end {^g_lane\[\d+\]\.u_derotator\.[uv]\[}
    {derotator outputs} end {^g_lane\[\d+\]\.u_derotator\.}
    {cost units} end {^u_bps_cost}
    {decider} end {^u_decider}
    {input registers} start port
    {output ports} end port
}
set rules(azalea_cpr) {
    {clock-gate enables} gate {}
    {pilot check derotators} end {^u_pilot_check\.g_phase\[\d+\]\.u_derotator\.}
    {pilot check} end {^u_pilot_check\.}
    {phase network to estimator} end {^u_slip_estimator\.}
    {phase network} end {^u_phase_network\.}
    {tile inputs} end {^u_tile_\d+/}
    {tile outputs} start {^u_tile_\d+/}
    {SRAM paths} end {^u_delay_line\.g_bank}
    {delay line} end {^u_delay_line\.}
    {feeder} end {^u_feeder\.}
    {input stage} end {^u_input_stage\.}
    {FEC outputs} end {^fec_}
    {output stage} end {^u_output_stage\.}
    {APB and resets} end {^(u_apb_regs|u_reset_control)\.}
}
if {![info exists rules($design)]} {
    error "path_classes: no classes for $design"
}

set worst [dict create]
set counts [dict create]
set near [dict create]
set clock [lindex [get_clocks $::env(CHECK_CLOCK)] 0]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set timed 0
foreach path $paths {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_name $end_clock] ne [get_name $clock]} {
        continue
    }
    set slack [get_property $path slack]
    if {$slack eq "INF"} {
        continue
    }
    incr timed
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set end_is_port [expr {[llength [get_ports -quiet $end]] > 0}]
    set start_is_port [expr {[llength [get_ports -quiet $start]] > 0}]
    set end_cell [expr {$end_is_port ? "" : [get_name [get_lib_cells -of_objects [get_cells -of_objects $end_pin]]]}]
    set class other
    foreach {name side pattern} $rules($design) {
        if {$side eq "gate"} {
            set hit [string match ICG* $end_cell]
        } elseif {$pattern eq "port"} {
            set hit [expr {$side eq "start" ? $start_is_port : $end_is_port}]
        } else {
            set hit [regexp $pattern [expr {$side eq "start" ? $start : $end}]]
        }
        if {$hit} {
            set class $name
            break
        }
    }
    set slack_ps [expr {abs($slack) < 1e-6 ? $slack * 1e12 : $slack}]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack_ps < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack_ps $start $end]
    }
    if {$slack_ps < 106} {
        dict incr near $class
    }
}
if {!$timed} {
    error "path_classes: no endpoint of clock [get_name $clock] is timed"
}

set report [open $checks/${stage}_path_classes.rpt w]
puts $report [format "%s %s, %s at SS, period %.0f ps: worst setup slack by class" \
    $design $stage [get_name $clock] [expr {[get_property $clock period] < 1e-6 ? [get_property $clock period] * 1e12 : [get_property $clock period]}]]
puts $report [format "%-28s %9s %9s %11s  %s" class endpoints "< 106 ps" "worst (ps)" "worst path"]
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts $report [format "%-28s %9d %9d %11.1f  %s -> %s" $class [dict get $counts $class] \
        [expr {[dict exists $near $class] ? [dict get $near $class] : 0}] $slack $start $end]
}
close $report
puts "path_classes: $timed endpoints of [get_name $clock] in [dict size $worst] classes, $checks/${stage}_path_classes.rpt"
