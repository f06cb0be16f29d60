# cpr_tile final database, netlist and parasitics

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl

set final_corners {SS TT FF}
load_corners 6_route $final_corners
read_built_constraints $::env(SDC_FUNC)
source_hook finish

# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the wires.
write_verilog $build/7_final.v
save_checkpoint 7_final

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
check_constrained
report_corners final $final_corners

# Cells by threshold voltage, spares apart
set block [ord::get_db_block]
set counts {logic 0 slvt 0 physical 0 spare 0 spare_area 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
}
set report [open $build/reports/final_cells.rpt w]
dict with counts {
    puts $report "cells $logic"
    puts $report "slvt_cells $slvt"
    puts $report "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $logic}]]"
    puts $report "spare_cells $spare"
    puts $report "spare_area_um2 [format %.2f [expr {$spare_area / pow([$block getDbUnitsPerMicron], 2)}]]"
    puts $report "fill_and_tap_cells $physical"
}
close $report
report_cell_usage -verbose >> $build/reports/final_cells.rpt
