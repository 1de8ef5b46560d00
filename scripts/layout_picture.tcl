# small picture of a layout, from its DEF
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires, without the supply straps that cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
    gui::set_display_controls "Nets/*" visible false
}

set die [ord::get_die_area]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $die $::env(PICTURE_PNG)
