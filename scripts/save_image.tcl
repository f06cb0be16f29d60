# Picture of a placed layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and pins, with the main units highlighted
# The view only exists inside the GUI, so the commands are handed to it as a script.
set view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
}
foreach {group pattern} $::env(IMAGE_GROUPS) {
    append view "select -type Inst -name {$pattern} -highlight $group\n"
}
append view "save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)"
gui::show $view false
