# cpr_tile early views from the placed tile, for the top: LEF and one corner's Liberty

source flow/common/setup.tcl
source flow/tile/settings.tcl

load_checkpoint 4_place

# The view's arcs must not carry the port driver that the tile's SDC assumes, or
# the top counts that driver twice, so the driving cells are left out here.
set source [open $::env(SDC_FUNC)]
set sdc [open $build/5_abstract.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_constraints $build/5_abstract.sdc
estimate_parasitics -placement

# The timing is that of placement with ideal clocks, an estimate until the tile is
# routed. Each corner runs in a session of its own, since a view written with
# several corners loaded takes the slow corner's clock to output.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/5_abstract.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${design}_$view $build/5_abstract_$view.lib
