# azalea_cpr views for the level above: LEF of the L outline and one corner's Liberty

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl

load_checkpoint 7_final

# The view's arcs must not carry the port driver that the SDC assumes, or the
# level above counts that driver twice, so the driving cells are left out.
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

# LEF
# The abstract blocks every layer in use over the whole box. Its obstructions
# are cut back to the two arms of the L, so the north-east quarter stays free
# for the frame synchronizer, and the notch's own obstructions, which are no
# layout of ours, go with them.
proc write_outline_lef {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {![llength $notch]} {
        error "abstract: no notch blockage in the die's north-east corner"
    }
    lassign $notch notch_x notch_y
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]

    set raw $file.full
    write_abstract_lef -bloat_occupied_layers $raw
    set input [open $raw]
    set lines [split [read $input] \n]
    close $input

    # Within OBS, each layer's rectangles become the arms of the L. Rectangles
    # that lie wholly in the notch are dropped, others are clipped to the arms.
    # The macro draws nothing above M9, but the notch's blockage covers every
    # layer and would bring Pad into OBS, which bars the DSP's supply from
    # reaching the M9 pins. Layers above M9 are left out of OBS.
    set free_layers {Pad}
    set output [open $file w]
    set in_obs 0
    set skip_layer 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip_layer 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip_layer [expr {$layer in $free_layers}]
            if {$skip_layer} {
                continue
            }
        } elseif {$in_obs && $skip_layer} {
            continue
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
            foreach arm [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]] {
                lassign $arm ax1 ay1 ax2 ay2
                set cx1 [tcl::mathfunc::max $x1 $ax1]
                set cy1 [tcl::mathfunc::max $y1 $ay1]
                set cx2 [tcl::mathfunc::min $x2 $ax2]
                set cy2 [tcl::mathfunc::min $y2 $ay2]
                if {$cx2 > $cx1 && $cy2 > $cy1} {
                    puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $cx1 $cy1 $cx2 $cy2]
                }
            }
            continue
        }
        puts $output $line
        # The macro may be placed mirrored in either axis
        if {[regexp {^\s*SIZE\s} $line]} {
            puts $output "  SYMMETRY X Y ;"
        }
    }
    close $output
    file delete $raw
}

# Each corner runs in a session of its own, since a view written with several
# corners loaded takes the slow corner's clock to output.
if {$corner eq "SS"} {
    write_outline_lef $build/8_abstract.lef
}
set view [string tolower $corner]
write_timing_model -library_name ${design}_$view $build/8_abstract_$view.lib
