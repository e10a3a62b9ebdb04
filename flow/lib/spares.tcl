# cells of a spare group: kind, kit cell and the inputs tied high
# Every other input is tied low. The flops take their clock low and their reset high, so that they hold still.
set spare_kinds {
    flop_1 sg13g2_dfrbp_1 RESET_B
    flop_2 sg13g2_dfrbp_1 RESET_B
    nand sg13g2_nand2_1 {}
    nor sg13g2_nor2_1 {}
    aoi sg13g2_a21oi_1 {}
    oai sg13g2_o21ai_1 {}
    inverter sg13g2_inv_1 {}
    buffer sg13g2_buf_1 {}
    mux sg13g2_mux2_1 {}
    xor sg13g2_xor2_1 {}
}
set spare_ties {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO}

# No tie cell drives more inputs than the kit's fanout limit.
set spare_tie_fanout 8

# A group's cells are set out in rows of about this width around its point, for legalization to finish.
set spare_row_width 30.0

# One group of spare cells with its own tie cells, named NAME_KIND, around the point X Y in microns. The cells
# are marked dont_touch, so that repair and buffer removal leave them, except the flops, since the tree builder
# stops on a dont_touch flop. A flop with its clock tied is no clock sink, and with its data tied it lies on no
# timed path, so neither the tree builder nor timing repair takes it.
proc add_spare_group {name x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set core [$block getCoreArea]

    set cells {}
    set tied {high {} low {}}
    foreach {kind cell tied_high} $::spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set level [expr {[[$iterm getMTerm] getName] in $tied_high ? "high" : "low"}]
                dict lappend tied $level $iterm
            }
        }
        lappend cells $inst
    }

    # ties
    foreach {level cell pin} $::spare_ties {
        set inputs [dict get $tied $level]
        for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
            set number [expr {$first / $::spare_tie_fanout + 1}]
            set tie [odb::dbInst_create $block [$db findMaster $cell] ${name}_tie_${level}_$number]
            set net [odb::dbNet_create $block ${name}_${level}_$number]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $tie
        }
    }

    foreach inst $cells {
        if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # rows around the point, on the sites' grid
    set rows {{}}
    set width 0.0
    foreach inst $cells {
        set cell_width [microns [[$inst getMaster] getWidth]]
        if {$width > 0 && $width + $cell_width > $::spare_row_width} {
            lappend rows {}
            set width 0.0
        }
        lset rows end [concat [lindex $rows end] $inst]
        set width [expr {$width + $cell_width}]
    }
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set core_x [microns [$core xMin]]
    set core_y [microns [$core yMin]]
    set left [expr {$core_x + round(($x - $::spare_row_width / 2 - $core_x) / $site_width) * $site_width}]
    set bottom [expr {$core_y + round(($y - [llength $rows] * $row_height / 2 - $core_y) / $row_height) * $row_height}]
    foreach members $rows {
        set position $left
        foreach inst $members {
            $inst setLocation [database_units $position] [database_units $bottom]
            $inst setPlacementStatus PLACED
            set position [expr {$position + [microns [[$inst getMaster] getWidth]]}]
        }
        set bottom [expr {$bottom + $row_height}]
    }
}

# Spare groups on a grid over AREAS, a list of {x_min y_min x_max y_max} in microns. Each area is cut into
# windows of at most WINDOW microns a side with a group at the middle of each, and the grid is made finer, by
# whole multiples of each area's windows, until the groups' logic cells make up SHARE of the level's logic
# cells as later repair and the tree will leave them, GROWTH times as many as now.
proc add_spares {areas window share growth} {
    set block [ord::get_db_block]

    # logic cells, fillers, taps, antenna diodes and ties aside
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
            incr logic
        }
    }
    set group_cells [expr {[llength $::spare_kinds] / 3}]
    set wanted [expr {int(ceil($share * $growth * $logic / $group_cells))}]

    # grid
    set grids {}
    foreach area $areas {
        lassign $area x_min y_min x_max y_max
        set columns [expr {int(ceil(($x_max - $x_min) / $window - 1e-6))}]
        set rows [expr {int(ceil(($y_max - $y_min) / $window - 1e-6))}]
        if {$columns < 1 || $rows < 1} {
            error "spare area {$area} is empty"
        }
        lappend grids [list $columns $rows $columns $rows]
    }
    while {1} {
        set groups 0
        set coarsest {}
        set widest 0.0
        for {set index 0} {$index < [llength $areas]} {incr index} {
            lassign [lindex $areas $index] x_min y_min x_max y_max
            lassign [lindex $grids $index] columns rows
            incr groups [expr {$columns * $rows}]
            foreach axis {0 1} pitch [list [expr {($x_max - $x_min) / $columns}] [expr {($y_max - $y_min) / $rows}]] {
                if {$pitch > $widest} {
                    set widest $pitch
                    set coarsest [list $index $axis]
                }
            }
        }
        if {$groups >= $wanted} {
            break
        }
        lassign $coarsest index axis
        set grid [lindex $grids $index]
        lset grids $index $axis [expr {[lindex $grid $axis] + [lindex $grid [expr {$axis + 2}]]}]
    }

    # groups
    set number 0
    foreach area $areas grid $grids {
        lassign $area x_min y_min x_max y_max
        lassign $grid columns rows
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                incr number
                add_spare_group spare_$number [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}] \
                    [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $rows}]
            }
        }
    }
    global_connect
    puts [format "spares: %d groups of %d logic cells among %d logic cells, %.2f%% of them now and %.2f%% once\
        they are %.2f times as many, %d groups wanted for %.1f%%" $number $group_cells $logic \
        [expr {100.0 * $number * $group_cells / $logic}] [expr {100.0 * $number * $group_cells / $logic / $growth}] \
        $growth $wanted [expr {100 * $share}]]
    foreach area $areas grid $grids {
        puts [format "spare area %.2f %.2f %.2f %.2f um: %d x %d groups" {*}$area {*}[lrange $grid 0 1]]
    }
}
