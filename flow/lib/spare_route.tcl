source flow/lib/flow.tcl

# The router wires the nets that the patch changed, from what is left of their wires, and keeps the rest. The
# held layers lose their tracks for the route, so that no new wire lands on them, and get them back after it:
# the router routes again every net with wire above its top layer, so that setting stays as released.
set corners {slow fast}
set ::clock_tree_built 1
open_stage 11_spare_patch
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set saved_tracks {}
foreach name $eco_held_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        continue
    }
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns x [$grid getGridPatternX $index]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns y [$grid getGridPatternY $index]
    }
    dict set saved_tracks $name $patterns
    odb::dbTrackGrid_destroy $grid
}
puts "tracks taken off for the route: [dict keys $saved_tracks]"

detailed_route -output_drc $results/12_spare_route.drc.rpt -verbose 1

dict for {name patterns} $saved_tracks {
    set grid [odb::dbTrackGrid_create $block [$tech findLayer $name]]
    foreach {axis pattern} $patterns {
        if {$axis eq "x"} {
            $grid addGridPatternX {*}$pattern
        } else {
            $grid addGridPatternY {*}$pattern
        }
    }
}
check_antennas -report_file $results/12_spare_route.antenna.rpt
save_stage 12_spare_route
