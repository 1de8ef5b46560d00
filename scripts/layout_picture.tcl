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

# cells named in a list, one a line, stand out in the first highlight colour
if {[info exists ::env(PICTURE_MARK)]} {
    set marked 0
    set names [open $::env(PICTURE_MARK)]
    while {[gets $names line] >= 0} {
        set name [lindex [split $line] 0]
        if {$name eq ""} {
            continue
        }
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            error "no cell $name in the layout"
        }
        gui::highlight_inst $name 0
        incr marked
    }
    close $names
    puts "marked $marked cells"
}

set die [ord::get_die_area]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $die $::env(PICTURE_PNG)
