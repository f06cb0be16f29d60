# Picture of a layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Layers shown, M4 and M5 (the pins) unless IMAGE_LAYERS names others
# A layer may carry its own color after a colon (M2:#483d8b).
set layers {M4 M5}
if {[info exists ::env(IMAGE_LAYERS)] && $::env(IMAGE_LAYERS) ne ""} {
    set layers $::env(IMAGE_LAYERS)
}

# Scale, in um a pixel, or from a width in pixels
if {[info exists ::env(IMAGE_WIDTH)]} {
    set block [ord::get_db_block]
    set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
    set resolution [expr {$die_width / $::env(IMAGE_WIDTH)}]
} else {
    set resolution $::env(IMAGE_RESOLUTION)
}

# Cells, pins and wires, with the main units highlighted
# The view only exists inside the GUI, so the commands are handed to it as a script.
set view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
}
foreach entry $layers {
    lassign [split $entry :] layer color
    append view "gui::set_display_controls {Layers/$layer} visible true\n"
    if {$color ne ""} {
        append view "gui::set_display_controls {Layers/$layer} color $color\n"
    }
}
foreach {group pattern} $::env(IMAGE_GROUPS) {
    append view "select -type Inst -name {$pattern} -highlight $group\n"
}
append view "save_image -resolution $resolution $::env(IMAGE)"
gui::show $view false
