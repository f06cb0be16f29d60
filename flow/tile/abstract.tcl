# cpr_tile views for the top from the routed tile: LEF and one corner's Liberty

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/tile/settings.tcl

load_checkpoint 7_final

# The view's arcs must not carry the port driver that the tile's SDC assumes, or
# the top counts that driver twice, so the driving cells are left out here.
set source [open $::env(SDC_FUNC)]
set sdc [open $build/8_abstract.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_built_constraints $build/8_abstract.sdc
read_spef $build/7_final.spef
source_hook abstract

# Each corner runs in a session of its own, since a view written with several
# corners loaded takes the slow corner's clock to output.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/8_abstract.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${design}_$view $build/8_abstract_$view.lib
