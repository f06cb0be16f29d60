# azalea_cpr final database, netlist and parasitics

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl

# The base of the metal-only ECO is finished from the timing ECO's
# checkpoint as 7_base, and the patched top from the ECO's as 7_final.
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "6_2_eco"}]
set final_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "7_final"}]
set stage [expr {$final_name eq "7_base" ? "base" : "final"}]

set final_corners {SS TT FF}
load_corners $final_from $final_corners
read_built_constraints $::env(SDC_FUNC)
set reports $build/reports

# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the wires.
write_verilog $build/$final_name.v
write_sdc $build/$final_name.sdc
save_checkpoint $final_name

# Parasitics
# ASAP7 has one set of extraction rules. The file is read for each corner,
# since one read for all of them left hold at the fast corner a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$final_name.spef
foreach corner $final_corners {
    read_spef -corner $corner $build/$final_name.spef
}
check_constrained_top
report_corners $stage $final_corners
report_groups $stage $final_corners
report_clock_skew -digits 1 > $reports/${stage}_skew.rpt

# Electrical limits
# No stage after this one changes the wires, and the metal-only ECO adds no
# cell that could mend a slew, so a pin over a limit here stops the build.
set over [electrical_violators]
if {[llength $over]} {
    error "electrical: [llength $over] pins over a limit on the $stage layout, such as [lindex $over 0]"
}
puts "electrical: no pin over a limit on the $stage layout"

# Clock arrival
# The top's own registers, the SRAMs and the tiles' registers, the last as
# the tile's pin plus the tree inside it that its view gives.
set report [open $reports/${stage}_clock.rpt w]
foreach corner {SS FF} {
    set groups {registers {} srams {} tile_pins {}}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set group [expr {$master eq "fakeram7_64x256" ? "srams" : $master eq "cpr_tile" ? "tile_pins" : "registers"}]
        if {[regexp {^spare_\d+_\d+$} [get_full_name $cell]]} {
            set group spare_flops
        }
        dict lappend groups $group [expr {($early + $late) / 2.0}]
    }
    dict for {group times} $groups {
        if {![llength $times]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%s %-9s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
            $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}
close $report

# Cells by threshold voltage, spares apart
set block [ord::get_db_block]
set counts {logic 0 slvt 0 physical 0 hold 0 spare 0 spare_area 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr counts physical
        continue
    }
    if {[regexp {^spare_\d+_(\d+|tie)$} [$inst getName]]} {
        dict incr counts spare
        dict incr counts spare_area [expr {[$master getWidth] * [$master getHeight]}]
        continue
    }
    dict incr counts logic
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
    }
    if {[string match HB* [$master getName]]} {
        dict incr counts hold
    }
}
set report [open $reports/${stage}_cells.rpt w]
dict with counts {
    puts $report "cells $logic"
    puts $report "slvt_cells $slvt"
    puts $report "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $logic}]]"
    puts $report "delay_cells $hold"
    puts $report "spare_cells $spare"
    puts $report "spare_area_um2 [format %.2f [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]]"
    puts $report "fill_and_tap_cells $physical"
}
close $report
report_cell_usage -verbose >> $reports/${stage}_cells.rpt
report_design_area >> $reports/${stage}_cells.rpt
