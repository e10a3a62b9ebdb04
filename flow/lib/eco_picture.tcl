source flow/lib/picture_layout.tcl

# The ECO's cells are selected and drawn highlighted, in the area around them.
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(PICTURE_CELLS)]]] "\n"]
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name is not in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# The picture frames the cells between the tenth and ninetieth place in each direction, or between the places
# that PICTURE_RANK gives; buffers that repair put beside far drivers fall outside it and are counted.
proc rank {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set margin $::env(PICTURE_MARGIN)
set low 0.1
if {[info exists ::env(PICTURE_RANK)]} {
    set low $::env(PICTURE_RANK)
}
set high [expr {1.0 - $low}]
set area [list [expr {[rank $xs $low] - $margin}] [expr {[rank $ys $low] - $margin}] \
    [expr {[rank $xs $high] + $margin}] [expr {[rank $ys $high] + $margin}]]
set outside 0
foreach x $xs y $ys {
    if {$x < [lindex $area 0] || $x > [lindex $area 2] || $y < [lindex $area 1] || $y > [lindex $area 3]} {
        incr outside
    }
}
puts [format "ECO cells: %d, %d of them outside the picture's area %.1f %.1f %.1f %.1f um" [llength $names] \
    $outside {*}$area]

set draw [string map [list AREA $area NAMES [list $names]] {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name NAMES {
        gui::highlight_inst $name 0
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) -area {AREA} $::env(PICTURE_FILE)
}]
gui::show $draw false
