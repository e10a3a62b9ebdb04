source flow/lib/picture_layout.tcl

# gcell capacity and use from the router's congestion map
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(PICTURE_MAP)]
set columns [lrange [gets $stream] 1 end]
set rows [lrange [gets $stream] 1 end]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
    $grid addGridPatternX [lindex $columns 0] [llength $columns] [expr {[lindex $columns 1] - [lindex $columns 0]}]
    $grid addGridPatternY [lindex $rows 0] [llength $rows] [expr {[lindex $rows 1] - [lindex $rows 0]}]
}
while {[gets $stream line] >= 0} {
    lassign $line layer_name column row capacity usage
    set layer [$tech findLayer $layer_name]
    $grid setCapacity $layer $column $row $capacity
    $grid setUsage $layer $column $row $usage
}
close $stream

# the whole die, or an area {x1 y1 x2 y2} in microns
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}

# The heat map needs the main window, which runs offscreen. Nets and fillers are left out so that the cells and
# the congestion show.
set draw [string map [list AREA $area] {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Direction $::env(PICTURE_DIRECTION)
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution $::env(PICTURE_RESOLUTION) AREA $::env(PICTURE_FILE)
}]
gui::show $draw false
