source flow/lib/picture_layout.tcl

# The spare cells are drawn highlighted over the whole layout, with fillers and nets hidden.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no spare cell in $::env(PICTURE_DEF)"
}
puts "spare cells: [llength $names]"

set draw [string map [list NAMES [list $names]] {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name NAMES {
        gui::highlight_inst $name 0
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}]
gui::show $draw false
