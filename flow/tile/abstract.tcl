# cpr_tile views for the top: LEF and one corner's Liberty

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl

# Views come from the routed tile unless abstract_stage names another checkpoint.
# Those of an earlier checkpoint carry its name, so that they never stand in for
# the routed views.
if {![info exists abstract_stage]} {
    set abstract_stage 7_final
}
set views [expr {$abstract_stage eq "7_final" ? "8_abstract" : "${abstract_stage}_abstract"}]
load_checkpoint $abstract_stage

# The view's arcs must not carry the port driver that the tile's SDC assumes, or
# the top counts that driver twice, so the driving cells are left out here.
set source [open $::env(SDC_FUNC)]
set sdc [open $build/$views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc

# A placed tile has no clock tree and no wires yet, so its clock stays ideal
# and its parasitics are estimated from the placement.
if {$abstract_stage eq "7_final"} {
    read_built_constraints $build/$views.sdc
    read_spef $build/7_final.spef
} else {
    read_constraints $build/$views.sdc
    estimate_parasitics -placement
}
source_hook abstract

# Each corner runs in a session of its own, since a view written with several
# corners loaded takes the slow corner's clock to output.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$views.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${design}_$view $build/${views}_$view.lib
