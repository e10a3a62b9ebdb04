set block_name $::env(FLOORPLAN_BLOCK)

# Functional flops that stand outside the scan chains, one a line as NAME<tab>REASON, such as the flop that a
# metal-only ECO makes of a spare.
set outside_chains {}
if {[info exists ::env(FLOORPLAN_OUTSIDE_CHAINS)] && $::env(FLOORPLAN_OUTSIDE_CHAINS) ne ""} {
    set stream [open $::env(FLOORPLAN_OUTSIDE_CHAINS)]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] name reason
        if {$reason eq ""} {
            error "$::env(FLOORPLAN_OUTSIDE_CHAINS): no reason for $name"
        }
        dict set outside_chains $name $reason
    }
    close $stream
}
# a grade's settings (ra_lane_150) and its revisions' (ra_lane_150b, ra_lane_150b2) belong to the level that the
# name starts with
set level [regsub {_[0-9]+([a-z][0-9]*)?$} $block_name ""]
set stage $::env(FLOORPLAN_STAGE)
set layout $::env(FLOORPLAN_LAYOUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# targets of the specification: the lane's starting utilization planned at 54%, within 50 to 58%; release 1.5's
# lane and derivative R2's, sized by the rule at 54%, within 53 to 55%
set utilization_band {50.0 58.0}
set sized_lanes {ra_lane_150b2 ra_lane_150r2}
set lane_channel_min 80.0
set lane_row_channel_max 40.0
set clock_corner_reach 100.0
set lane_chains 2
set top_chains 9

# derivative Q: the chip's slot, the channel of each lane row, the strips along the rows' pin edges and the
# spine's starting utilization
set derivative [expr {$block_name eq "lewes_ra_150q"}]
set slot_size {1728.00 2457.00}
set slot_channel 27.76
set strip_depth_min 110.0
set spine_utilization_band {40.0 50.0}
set spine_utilization_plan 45.0

# derivative R2: its 16-bit macro under the 32-bit pair against the west edge, and the spine under the one row of
# lanes
set two_records [string match *_150r2 $block_name]
if {$block_name in $sized_lanes} {
    set utilization_band {53.0 55.0}
}
set narrow_master RM_IHPSG13_2P_256x16_c2_bm_bist
set narrow_west_margin 20.0

# A macro counts as along an edge of the core when it stands this near to it, in microns.
set buffer_south_margin 10.0
set lane_north_margin 20.0
set lane_south_margin 20.0

# The kit's scan flops take scan data on SCD and the scan enable on SCE.
set scan_data_pin SCD
set scan_enable_pin SCE

set failures 0

proc report {status item text} {
    puts [format "%s %s %s: %s" $status $::block_name $item $text]
    if {$status ne "PASS"} {
        incr ::failures
    }
}

# Runs one item, and fails it on any error, since an item that cannot run has not passed.
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $name "cannot run: [lindex [split $message "\n"] 0]"
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

proc overlaps {box x_min y_min x_max y_max} {
    expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}
}

proc block_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# edge of the die that a pin shape touches
proc die_edge {box} {
    set die [[ord::get_db_block] getDieArea]
    set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set touched {}
    foreach {edge gap} $gaps {
        if {$gap <= 0} {
            lappend touched $edge
        }
    }
    if {[llength $touched] != 1} {
        return "none"
    }
    return [lindex $touched 0]
}

# side of an instance that all its signal pins lie along, within a tenth of its size
proc pin_side {inst} {
    set box [$inst getBBox]
    set reach_x [expr {([$box xMax] - [$box xMin]) / 10}]
    set reach_y [expr {([$box yMax] - [$box yMin]) / 10}]
    set sides {south north west east}
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        set near [dict create \
            south [expr {[$shape yMax] <= [$box yMin] + $reach_y}] \
            north [expr {[$shape yMin] >= [$box yMax] - $reach_y}] \
            west [expr {[$shape xMax] <= [$box xMin] + $reach_x}] \
            east [expr {[$shape xMin] >= [$box xMax] - $reach_x}]]
        set sides [lmap side $sides {
            if {![dict get $near $side]} continue
            set side
        }]
        incr pins
    }
    if {$pins == 0} {
        return "none"
    }
    if {[llength $sides] != 1} {
        return "mixed"
    }
    return [lindex $sides 0]
}

proc kind {inst} {
    if {[[$inst getMaster] isBlock]} {
        return block
    }
    dict get $::kinds [[$inst getMaster] getName]
}

proc output_nets {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }
}

# The chain elements that a net feeds through buffers and inverters: scan data pins, lane scan inputs and
# scan output ports, each as {kind object}.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [kind $inst] {
            buffer - inverter {
                foreach next [output_nets $inst] {
                    lappend found {*}[chain_loads $next]
                }
            }
            block {
                if {[string match scan_in* $pin]} {
                    lappend found [list lane $iterm]
                }
            }
            default {
                if {$pin eq $::scan_data_pin} {
                    lappend found [list flop $inst]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# The input port that drives a net through buffers and inverters, or empty.
proc source_port {net} {
    if {[dict exists $::sources $net]} {
        return [dict get $::sources $net]
    }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$found ne "" || ![$iterm isOutputSignal] || [kind $inst] ni {buffer inverter}} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set found [source_port [$input getNet]]
            }
        }
    }
    dict set ::sources $net $found
    return $found
}

# the macro halo that the floorplan sets, in database units
proc floorplan_halo {} {
    # a grade's floorplan may be the level's own script, sourced, and a revision's the grade's
    set text ""
    set script flow/$::block_name/floorplan.tcl
    while {$script ne ""} {
        set stream [open $script]
        set part [read $stream]
        close $stream
        append text $part
        set script ""
        regexp -line {^source (flow/[a-z0-9_]+/floorplan\.tcl)$} $part -> script
    }
    set settings [regexp -all -inline -line {^set halo ([0-9.]+)$} $text]
    if {[llength $settings] != 2} {
        error "flow/$::block_name/floorplan.tcl sets the halo [expr {[llength $settings] / 2}] times"
    }
    expr {round([lindex $settings 1] * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the lanes of the derivative by name, each as u_laneN, failing when one is missing
proc derivative_lanes {} {
    set lanes {}
    foreach index {0 1 2 3} {
        set lane [[ord::get_db_block] findInst u_lane$index]
        if {$lane eq "NULL" || [[$lane getMaster] getName] ne "ra_lane"} {
            error "no lane u_lane$index"
        }
        dict set lanes $index $lane
    }
    return $lanes
}

# the spine between the derivative's lane rows, as the south row's pin edge and the north row's, in database units
proc derivative_spine {lanes} {
    list [expr {max([[[dict get $lanes 2] getBBox] yMax], [[[dict get $lanes 3] getBBox] yMax])}] \
        [expr {min([[[dict get $lanes 0] getBBox] yMin], [[[dict get $lanes 1] getBBox] yMin])}]
}

# the block instances that are not the derivative's lanes: the buffer macros
proc derivative_buffers {lanes} {
    lmap inst [block_instances] { if {$inst in [dict values $lanes]} continue; set inst }
}

# settings, layout and views
item settings {
    source flow/$block_name/setup.tcl
    if {$stage ni {scan global legal}} {
        error "unknown stage $stage"
    }
    if {$stage eq "scan" && $level ne "ra_lane" && !$derivative && !$two_records} {
        error "the starting utilization is a target of the lane and of the derivatives' spines alone"
    }
}
if {$failures > 0} {
    exit 1
}
item layout {
    if {![file exists $layout]} {
        error "$layout is missing"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $layout
    }
    if {$stage ne "scan"} {
        foreach lib [dict get $libraries slow] {
            read_liberty $lib
        }
        read_sdc $sdc_file
    }
}
if {$failures > 0} {
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

if {$stage eq "scan" && ($derivative || ($two_records && $level ne "ra_lane"))} {
    # spine's starting utilization
    # Standard-cell area over the spine's core, between the lane rows or under derivative R2's one row, less the
    # buffer macros, on the scan-inserted netlist. Every standard cell of the top counts, as in the floorplan's own
    # estimate.
    item "spine utilization" {
        set lanes [derivative_lanes]
        if {$derivative} {
            lassign [derivative_spine $lanes] bottom top
            set where "between the lane rows"
        } else {
            set bottom [$core yMin]
            set top [tcl::mathfunc::min {*}[lmap lane [dict values $lanes] { [$lane getBBox] yMin }]]
            set where "under the lane row"
        }
        if {$top <= $bottom} {
            error [expr {$derivative ? "the lane rows leave no spine between them" \
                : "the lane row leaves no spine under it"}]
        }
        set spine_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {$top - $bottom}]]}]
        set cell_area 0.0
        set buffer_area 0.0
        set buffers 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                continue
            }
            if {[$master getName] eq "ra_lane"} {
                continue
            }
            if {![$inst isPlaced]} {
                error "[$inst getName] is not placed"
            }
            set box [$inst getBBox]
            set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
            set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
            if {$width > 0 && $height > 0} {
                set buffer_area [expr {$buffer_area + [microns $width] * [microns $height]}]
            }
            incr buffers
        }
        set utilization [expr {100 * $cell_area / ($spine_area - $buffer_area)}]
        lassign $spine_utilization_band low high
        report [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}] "spine utilization" \
            [format "%.1f%% (%.0f um2 of cells in %.0f um2 of spine core, %.2f um high %s, less %.0f um2 of %d\
                buffer macros), planned %.0f%%, band %.0f to %.0f%%" $utilization $cell_area $spine_area \
                [microns [expr {$top - $bottom}]] $where $buffer_area $buffers $spine_utilization_plan $low $high]
    }
} elseif {$stage eq "scan"} {
    # starting utilization
    # Standard-cell area over the core less the macro footprints, on the scan-inserted netlist before placement
    # and repair add buffers.
    item utilization {
        set cell_area 0.0
        set macro_area 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
            } else {
                set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
            }
        }
        set core_area [area $core]
        set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
        lassign $utilization_band low high
        report [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}] utilization \
            [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less %.0f um2 of macros), band %.0f to %.0f%%" \
                $utilization $cell_area $core_area $macro_area $low $high]
    }
} else {
    # the derivative's slot
    if {$derivative} {
        item slot {
            lassign $slot_size width height
            set units [$block getDbUnitsPerMicron]
            set die_width [expr {[$die xMax] - [$die xMin]}]
            set die_height [expr {[$die yMax] - [$die yMin]}]
            set rows [$block getRows]
            if {[llength $rows] == 0} {
                error "the layout has no rows"
            }
            set row_height [[[lindex $rows 0] getSite] getHeight]
            set text [format "die %.2f x %.2f um (%g rows of %.2f um), slot %.2f x %.2f um" [microns $die_width] \
                [microns $die_height] [expr {double($die_height) / $row_height}] [microns $row_height] $width $height]
            if {$die_width == round($width * $units) && $die_height == round($height * $units)} {
                report PASS slot $text
            } else {
                report FAIL slot $text
            }
        }
    }

    # macro keep-outs
    # The halo is the floorplan's own setting. Rows must stay clear of it at every stage, and cells once they
    # stand on legal sites, which global placement does not give them.
    item keep-outs {
        set halo [floorplan_halo]
        set keep_outs [lmap inst [block_instances] {
            set box [$inst getBBox]
            list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
                [expr {[$box yMax] + $halo}]
        }]
        set rows_inside 0
        foreach row [$block getRows] {
            foreach keep_out $keep_outs {
                if {[overlaps [$row getBBox] {*}$keep_out]} {
                    incr rows_inside
                    break
                }
            }
        }
        set cells_inside 0
        set first ""
        if {$stage eq "legal"} {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach keep_out $keep_outs {
                    if {[overlaps [$inst getBBox] {*}$keep_out]} {
                        if {$cells_inside == 0} {
                            set first " (first [$inst getName])"
                        }
                        incr cells_inside
                        break
                    }
                }
            }
            set judged "$cells_inside cells$first and $rows_inside rows"
        } else {
            set judged "$rows_inside rows (cells are judged once legally placed)"
        }
        report [expr {$rows_inside + $cells_inside == 0 ? "PASS" : "FAIL"}] keep-outs \
            [format "%s within the %.2f um halo of %d macros" $judged [microns $halo] [llength $keep_outs]]
    }

    # pin sides
    item pins {
        if {$level eq "ra_lane"} {
            set rules {* south}
        } else {
            set rules {
                fail_* east kill_* east res_* east host_clk east host_rst_n east
                clk west rst_n west tap_* west tck west trst_n west scan_* west test_mode west
            }
        }
        set wrong {}
        set checked 0
        set corner_reach {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set wanted ""
            foreach {pattern edge} $rules {
                if {[string match $pattern $name]} {
                    set wanted $edge
                    break
                }
            }
            set boxes [concat {*}[lmap pin [$bterm getBPins] { $pin getBoxes }]]
            if {[llength $boxes] == 0} {
                lappend wrong "$name unplaced"
                continue
            }
            foreach box $boxes {
                set edge [die_edge $box]
                if {$wanted eq ""} {
                    lappend wrong "$name on $edge, which the plan gives no edge"
                } elseif {$edge ne $wanted} {
                    lappend wrong "$name on $edge, not $wanted"
                } elseif {$level ne "ra_lane" && $name in {clk rst_n}} {
                    set reach [microns [expr {hypot([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
                    lappend corner_reach [format "%s %.1f um" $name $reach]
                    if {$reach > $clock_corner_reach} {
                        lappend wrong [format "%s %.1f um from the southwest corner" $name $reach]
                    }
                }
            }
            incr checked
        }
        if {$level eq "ra_lane"} {
            set text "every signal pin on the south edge"
        } else {
            set text [format "link, kill, result and host pins east, test pins west, clk and rst_n within %.0f um\
                of the southwest corner (%s)" $clock_corner_reach [join $corner_reach ", "]]
        }
        if {[llength $wrong] == 0} {
            report PASS pins "$checked pins, $text"
        } else {
            report FAIL pins "[llength $wrong] of $checked pins off the plan ($text): [join [lrange $wrong 0 4] {; }]"
        }
    }

    # macro placement and orientation
    item macros {
        set wrong {}
        set macros [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} \
            [block_instances]]
        foreach inst $macros {
            if {[$inst getOrient] ni $macro_orientations} {
                lappend wrong "[$inst getName] turned [$inst getOrient]"
            }
        }
        if {$level eq "ra_lane"} {
            # Each pair has an R0 macro over an MX one, both pin edges on the channel between them.
            set pairs {}
            foreach upper $macros {
                if {[$upper getOrient] ne "R0" || [pin_side $upper] ne "south"} {
                    continue
                }
                set box [$upper getBBox]
                set lower ""
                foreach other $macros {
                    set other_box [$other getBBox]
                    if {$other eq $upper || [$other_box yMax] > [$box yMin] \
                        || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
                        continue
                    }
                    if {$lower eq "" || [$other_box yMax] > [[$lower getBBox] yMax]} {
                        set lower $other
                    }
                }
                if {$lower eq "" || [$lower getOrient] ne "MX" || [pin_side $lower] ne "north"} {
                    continue
                }
                lappend pairs [list $upper $lower [microns [expr {[$box yMin] - [[$lower getBBox] yMax]}]]]
            }
            set paired {}
            foreach pair $pairs {
                lassign $pair upper lower channel
                lappend paired $upper $lower
                if {$channel < $lane_channel_min} {
                    lappend wrong [format "channel of %.2f um between %s and %s" $channel [$upper getName] \
                        [$lower getName]]
                }
            }
            # derivative R2's 16-bit macro stands under the pair, R0 with its pins south, against the west edge
            set narrow {}
            set narrow_text {}
            if {$two_records} {
                set narrow [lmap inst $macros { if {[[$inst getMaster] getName] ne $narrow_master} continue; set inst }]
                foreach inst $narrow {
                    set box [$inst getBBox]
                    set gap [microns [expr {[$box xMin] - [$core xMin]}]]
                    set under [lmap pair $pairs {
                        set lower_box [[lindex $pair 1] getBBox]
                        if {[$box yMax] > [$lower_box yMin] || [$box xMin] >= [$lower_box xMax] \
                            || [$box xMax] <= [$lower_box xMin]} continue
                        microns [expr {[$lower_box yMin] - [$box yMax]}]
                    }]
                    if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "south"} {
                        lappend wrong "[$inst getName] ([$inst getOrient], pins [pin_side $inst]) not R0 with pins\
                            south"
                    }
                    if {[llength $under] != 1} {
                        lappend wrong "[$inst getName] under [llength $under] pairs"
                    }
                    if {$gap < 0 || $gap > $narrow_west_margin} {
                        lappend wrong [format "%s %.2f um from the core's west edge" [$inst getName] $gap]
                    }
                    lappend narrow_text [format "%s %s with pins %s, %s um under the pair, %.2f um from the core's west\
                        edge" [$inst getName] [$inst getOrient] [pin_side $inst] [join [lmap depth $under {
                        format %.2f $depth }] ", "] $gap]
                }
            }
            foreach inst $macros {
                if {$inst ni $paired && $inst ni $narrow} {
                    lappend wrong "[$inst getName] ([$inst getOrient], pins [pin_side $inst]) in no pair"
                }
            }
            if {$two_records} {
                if {[llength $macros] != 3 || [llength $pairs] != 1 || [llength $narrow] != 1} {
                    lappend wrong "[llength $macros] macros, [llength $pairs] pairs and [llength $narrow] 16-bit\
                        macros, planned one pair and one 16-bit macro"
                }
            } elseif {[llength $macros] != 4 || [llength $pairs] != 2} {
                lappend wrong "[llength $macros] macros in [llength $pairs] pairs, planned 4 in 2"
            }
            set channels [lmap pair $pairs { format %.2f [lindex $pair 2] }]
            set text [format "%d pairs, R0 over MX with pins on one channel of %s um" [llength $pairs] \
                [join $channels ", "]]
            set plan [format "two pairs, R0 over MX with pins on one channel of at least %.0f um" $lane_channel_min]
            if {$two_records} {
                set text [format "%s, R0 over MX with pins on one channel of %s um, %s" \
                    [expr {[llength $pairs] == 1 ? "one pair" : "[llength $pairs] pairs"}] [join $channels ", "] \
                    [join $narrow_text {; }]]
                set plan [format "one pair, R0 over MX with pins on one channel of at least %.0f um, and the 16-bit\
                    macro R0 with pins south under it, within %.0f um of the core's west edge" $lane_channel_min \
                    $narrow_west_margin]
            }
        } elseif {$derivative} {
            # Lanes 0 and 1 stand against the north edge, R0 with pins south, and lanes 2 and 3 under them against
            # the south edge, turned MX with pins north. The buffer macros stand in the spine between the rows.
            set lanes [derivative_lanes]
            set margins {}
            foreach index {0 1 2 3} {
                set lane [dict get $lanes $index]
                set box [$lane getBBox]
                if {$index < 2} {
                    lassign {R0 south north} orientation side edge
                    set margin [microns [expr {[$core yMax] - [$box yMax]}]]
                    set limit $lane_north_margin
                } else {
                    lassign {MX north south} orientation side edge
                    set margin [microns [expr {[$box yMin] - [$core yMin]}]]
                    set limit $lane_south_margin
                }
                lappend margins [format %.2f $margin]
                if {[$lane getOrient] ne $orientation || [pin_side $lane] ne $side} {
                    lappend wrong "[$lane getName] [$lane getOrient] with pins [pin_side $lane]"
                }
                if {$margin < 0 || $margin > $limit} {
                    lappend wrong [format "%s %.2f um from the core's %s edge" [$lane getName] $margin $edge]
                }
            }
            foreach {first second} {0 1 2 3} {
                set west [dict get $lanes $first]
                set east [dict get $lanes $second]
                if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
                    lappend wrong "[$west getName] not west of [$east getName]"
                }
                if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
                    lappend wrong "[$west getName] and [$east getName] not in one row"
                }
            }
            foreach {north south} {0 2 1 3} {
                set upper [dict get $lanes $north]
                set lower [dict get $lanes $south]
                set lower_box [$lower getBBox]
                set upper_box [$upper getBBox]
                if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box yMax] > [$upper_box yMin]} {
                    lappend wrong "[$lower getName] not under [$upper getName] at the same x"
                }
            }
            lassign [derivative_spine $lanes] bottom top
            set buffers [lsort -command {apply {{first second} {
                expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}
            }}} [derivative_buffers $lanes]]
            foreach inst $buffers {
                if {[[$inst getBBox] yMin] < $bottom || [[$inst getBBox] yMax] > $top} {
                    lappend wrong "[$inst getName] outside the spine between the lane rows"
                }
            }
            if {[llength $macros] != 7} {
                lappend wrong "[llength $macros] macros, planned 4 lanes and 3 buffer macros"
            }
            set text [format "u_lane0 and u_lane1 R0 with pins south, %s um below the core's north edge, u_lane2 and\
                u_lane3 MX with pins north under them, %s um above its south edge, lane columns at x %.2f and %.2f um,\
                %d buffer macros in the spine (%s from south to north)" [join [lrange $margins 0 1] " and "] \
                [join [lrange $margins 2 3] " and "] [microns [[[dict get $lanes 0] getBBox] xMin]] \
                [microns [[[dict get $lanes 1] getBBox] xMin]] [llength $buffers] \
                [join [lmap inst $buffers { $inst getOrient }] ", "]]
            set plan [format "lanes 0 and 1 R0 with pins south within %.0f um of the core's north edge, lanes 2 and 3\
                MX with pins north within %.0f um of its south edge, lane 0 west of lane 1, lane 2 under lane 0 and\
                lane 3 under lane 1 at the same x, three buffer macros between the rows" $lane_north_margin \
                $lane_south_margin]
        } else {
            # buffer macros on the south edge with pins north, lanes in a row along the north edge
            set lanes {}
            foreach inst $macros {
                set box [$inst getBBox]
                if {[[$inst getMaster] getName] eq "ra_lane"} {
                    lappend lanes $inst
                    if {[pin_side $inst] ne "south"} {
                        lappend wrong "[$inst getName] pins [pin_side $inst]"
                    }
                    if {$two_records && [$inst getOrient] ne "R0" && [$inst getOrient] in $macro_orientations} {
                        lappend wrong "[$inst getName] turned [$inst getOrient]"
                    }
                    set margin [microns [expr {[$core yMax] - [$box yMax]}]]
                    if {$margin > $lane_north_margin} {
                        lappend wrong [format "%s %.2f um below the core's north edge" [$inst getName] $margin]
                    }
                } else {
                    if {[pin_side $inst] ne "north"} {
                        lappend wrong "[$inst getName] pins [pin_side $inst]"
                    }
                    set margin [microns [expr {[$box yMin] - [$core yMin]}]]
                    if {$margin > $buffer_south_margin} {
                        lappend wrong [format "%s %.2f um above the core's south edge" [$inst getName] $margin]
                    }
                }
            }
            set lanes [lsort -command {apply {{first second} {
                expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}
            }}} $lanes]
            set channels {}
            foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
                set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
                lappend channels [format %.2f $channel]
                if {$channel < 0 || $channel > $lane_row_channel_max} {
                    lappend wrong [format "channel of %.2f um between %s and %s" $channel [$west getName] \
                        [$east getName]]
                }
                if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
                    lappend wrong "[$west getName] and [$east getName] not in one row"
                }
            }
            if {[llength $lanes] != 4} {
                lappend wrong "[llength $lanes] lanes, planned 4"
            }

            # derivative R2: every buffer macro within the spine, inside the core and under the lane row
            set in_spine ""
            set lane_orientation ""
            if {$two_records && [llength $lanes] > 0} {
                set spine_top [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] yMin }]]
                foreach inst $macros {
                    if {$inst in $lanes} {
                        continue
                    }
                    set box [$inst getBBox]
                    if {[$box yMin] < [$core yMin] || [$box yMax] > $spine_top || [$box xMin] < [$core xMin] \
                        || [$box xMax] > [$core xMax]} {
                        lappend wrong "[$inst getName] outside the spine under the lane row"
                    }
                }
                set in_spine [format ", within the spine under the lane row (%.2f um high)" \
                    [microns [expr {$spine_top - [$core yMin]}]]]
                set lane_orientation "R0 "
            }
            set text [format "%d buffer macros on the south edge with pins north%s, %d lanes %sin a row along the\
                north edge with pins south, channels of %s um" [expr {[llength $macros] - [llength $lanes]}] \
                $in_spine [llength $lanes] $lane_orientation [join $channels ", "]]
            set plan [format "buffer macros on the south edge with pins north%s, four lanes %sin a row along the\
                north edge with pins south, channels of at most %.0f um" [expr {$two_records ? " in the spine" : ""}] \
                $lane_orientation $lane_row_channel_max]
        }
        if {[llength $wrong] == 0} {
            report PASS macros $text
        } else {
            report FAIL macros "[join [lrange $wrong 0 4] {; }] (plan: $plan)"
        }
    }

    # the derivative's lane channels, strips and pin groups
    if {$derivative} {
        item channels {
            set lanes [derivative_lanes]
            set wrong {}
            set text {}
            foreach {first second} {0 1 2 3} row {north south} {
                set west [dict get $lanes $first]
                set east [dict get $lanes $second]
                set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
                lappend text [format "%.2f um between %s and %s (%s row)" $channel [$west getName] [$east getName] $row]
                if {[format %.2f $channel] ne [format %.2f $slot_channel]} {
                    lappend wrong [format "%.2f um between %s and %s" $channel [$west getName] [$east getName]]
                }
            }
            if {[llength $wrong] == 0} {
                report PASS channels [format "%s, planned %.2f um" [join $text ", "] $slot_channel]
            } else {
                report FAIL channels [format "%s, planned %.2f um" [join $wrong "; "] $slot_channel]
            }
        }

        # Each strip runs from a row's pin edge to the nearest buffer macro.
        item strips {
            set lanes [derivative_lanes]
            set buffers [derivative_buffers $lanes]
            if {[llength $buffers] == 0} {
                error "no buffer macros"
            }
            lassign [derivative_spine $lanes] south_edge north_edge
            set north_depth ""
            set south_depth ""
            foreach inst $buffers {
                set box [$inst getBBox]
                set depth [expr {$north_edge - [$box yMax]}]
                if {$north_depth eq "" || $depth < $north_depth} {
                    set north_depth $depth
                    set north_buffer [$inst getName]
                }
                set depth [expr {[$box yMin] - $south_edge}]
                if {$south_depth eq "" || $depth < $south_depth} {
                    set south_depth $depth
                    set south_buffer [$inst getName]
                }
            }
            set north_depth [microns $north_depth]
            set south_depth [microns $south_depth]
            set text [format "north %.2f um from the pin edge of u_lane0 and u_lane1 to %s, south %.2f um from the pin\
                edge of u_lane2 and u_lane3 to %s, at least %.0f um" $north_depth $north_buffer $south_depth \
                $south_buffer $strip_depth_min]
            report [expr {min($north_depth, $south_depth) >= $strip_depth_min ? "PASS" : "FAIL"}] strips $text
        }

        # The box in front of a lane's pin groups spans their x extent and the strip's depth, and no buffer
        # macro with its halo may reach into it.
        item "pin groups" {
            set halo [floorplan_halo]
            set depth [expr {round($strip_depth_min * [$block getDbUnitsPerMicron])}]
            set lanes [derivative_lanes]
            set buffers [derivative_buffers $lanes]
            set wrong {}
            set spans {}
            foreach lane [dict values $lanes] {
                set box [$lane getBBox]
                set x_min ""
                set x_max ""
                foreach iterm [$lane getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set shape [$iterm getBBox]
                    if {$x_min eq "" || [$shape xMin] < $x_min} {
                        set x_min [$shape xMin]
                    }
                    if {$x_max eq "" || [$shape xMax] > $x_max} {
                        set x_max [$shape xMax]
                    }
                }
                if {$x_min eq ""} {
                    error "[$lane getName] has no signal pins"
                }
                set side [pin_side $lane]
                if {$side eq "south"} {
                    set front [list [expr {[$box yMin] - $depth}] [$box yMin]]
                } elseif {$side eq "north"} {
                    set front [list [$box yMax] [expr {[$box yMax] + $depth}]]
                } else {
                    error "[$lane getName] has its pins $side"
                }
                lassign $front y_min y_max
                lappend spans [format "%s (pins %s, x %.2f to %.2f um)" [$lane getName] $side [microns $x_min] \
                    [microns $x_max]]
                foreach inst $buffers {
                    if {[overlaps [$inst getBBox] [expr {$x_min - $halo}] [expr {$y_min - $halo}] \
                        [expr {$x_max + $halo}] [expr {$y_max + $halo}]]} {
                        lappend wrong "[$inst getName] in front of the pin groups of [$lane getName]"
                    }
                }
            }
            set text [format "%.0f um in front of the pin groups of %s" $strip_depth_min [join $spans ", "]]
            if {[llength $wrong] == 0} {
                report PASS "pin groups" [format "none of %d buffer macros, with the %.2f um halo, within %s" \
                    [llength $buffers] [microns $halo] $text]
            } else {
                report FAIL "pin groups" [format "%s (plan: no buffer macro, with the %.2f um halo, within %s)" \
                    [join [lrange $wrong 0 4] {; }] [microns $halo] $text]
            }
        }
    }

    # cell kinds for tracing through the scan nets
    set kinds {}
    set sources {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $kinds $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$lib_cell eq ""} {
            dict set kinds $master other
        } elseif {[get_property $lib_cell is_buffer]} {
            dict set kinds $master buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            dict set kinds $master inverter
        } else {
            dict set kinds $master other
        }
    }

    # registers and block instances by clock
    set clock_of {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict lappend clock_of [sta::sta_to_db_inst $cell] [get_name $clock]
        }
    }
    set scan_clocks_here [lmap clock [all_clocks] {
        if {[get_name $clock] in $unscanned_clocks} continue
        get_name $clock
    }]

    # scan flops
    # Every flop on a scanned clock is a scan flop whose enable comes from the scan enable port. Spare flops,
    # named spare_*, have their clock tied and serve no function, and the spare check judges them.
    item "scan flops" {
        set flops 0
        set plain {}
        set enable_off {}
        set unclocked {}
        set spares 0
        set outside_found {}
        foreach cell [all_registers -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[dict exists $outside_chains [$inst getName]]} {
                lappend outside_found [$inst getName]
                continue
            }
            if {[string match spare_* [$inst getName]]} {
                incr spares
                continue
            }
            if {![dict exists $clock_of $inst]} {
                lappend unclocked [$inst getName]
                continue
            }
            set clocks [dict get $clock_of $inst]
            if {[llength [lmap clock $clocks { if {$clock ni $scan_clocks_here} continue; set clock }]] == 0} {
                continue
            }
            incr flops
            set enable [$inst findITerm $scan_enable_pin]
            if {$enable eq "NULL" || [$inst findITerm $scan_data_pin] eq "NULL"} {
                lappend plain [$inst getName]
            } elseif {[$enable getNet] eq "NULL" || [source_port [$enable getNet]] ne $scan_enable} {
                lappend enable_off [$inst getName]
            }
        }
        set text [format "%d flops on %s, %d spare flops aside" $flops [join $scan_clocks_here " and "] $spares]
        foreach name [dict keys $outside_chains] {
            if {$name ni $outside_found} {
                lappend plain "$name, listed outside the chains, which the layout lacks"
            } else {
                append text ", $name outside the chains ([dict get $outside_chains $name])"
            }
        }
        if {[llength $plain] + [llength $enable_off] + [llength $unclocked] == 0} {
            report PASS "scan flops" "$text, every one a scan flop enabled by $scan_enable"
        } else {
            report FAIL "scan flops" [format "%s: %d not scan flops%s, %d not enabled by %s%s, %d on no clock%s" \
                $text [llength $plain] [expr {[llength $plain] ? " (first [lindex $plain 0])" : ""}] \
                [llength $enable_off] $scan_enable \
                [expr {[llength $enable_off] ? " (first [lindex $enable_off 0])" : ""}] \
                [llength $unclocked] [expr {[llength $unclocked] ? " (first [lindex $unclocked 0])" : ""}]]
        }
    }

    # chains
    # Each chain is traced from its scan input port through scan data pins, and through lane segments at the
    # top, to an output port. A chain stops where an element feeds no other or several.
    set chains {}
    set chain_flops {}
    set held 0
    item "chain stitching" {
        set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
            if {![string match scan_in* [$bterm getName]]} continue
            $bterm getName
        }]]
        set broken {}
        set stitched 0
        foreach input $inputs {
            set index [regsub {.*\[([0-9]+)\]$} $input {\1}]
            set net [[$block findBTerm $input] getNet]
            set elements {}
            set end ""
            set current ""
            while {$end eq ""} {
                set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
                if {$current ne "" && [lsearch -exact $loads [list flop $current]] >= 0} {
                    set end "[$current getName] takes its own output"
                    break
                }
                if {[llength $loads] != 1} {
                    set end [format "%s feeds %d chain elements" \
                        [expr {$current eq "" ? $input : [$current getName]}] [llength $loads]]
                    break
                }
                lassign [lindex $loads 0] type object
                switch $type {
                    port {
                        set end [$object getName]
                    }
                    lane {
                        set lane [$object getInst]
                        set lane_input [[$object getMTerm] getName]
                        set lane_output [string map {scan_in scan_out} $lane_input]
                        set current ""
                        lappend elements [list lane $lane $lane_input]
                        set net [[$lane findITerm $lane_output] getNet]
                    }
                    flop {
                        if {[dict exists $chain_flops $object]} {
                            set end "[$object getName] already on chain [dict get $chain_flops $object]"
                            break
                        }
                        dict set chain_flops $object $index
                        lappend elements [list flop $object]
                        set current $object
                        set outputs [output_nets $object]
                        set net [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
                    }
                }
            }
            if {$end eq "scan_out\[$index\]"} {
                incr stitched
            } else {
                lappend broken "$input: $end"
            }
            dict set chains $index [list $end $elements]
        }

        # scan flops left off the chains, most of them holding their own output before stitching
        set scan_flops 0
        foreach inst [$block getInsts] {
            set data [$inst findITerm $scan_data_pin]
            if {$data eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            incr scan_flops
            set own [$inst findITerm Q]
            if {$own ne "NULL" && [$data getNet] ne "NULL" && [$data getNet] eq [$own getNet]} {
                incr held
            }
        }
        set missing [expr {$scan_flops - [dict size $chain_flops]}]

        # chain count and lane segments
        # At the top chains 0 to 7 pass chain k % 2 of lane k / 2, and chain 8 passes no lane.
        set expected [expr {$level eq "ra_lane" ? $lane_chains : $top_chains}]
        if {[llength $inputs] != $expected} {
            lappend broken "[llength $inputs] chains, planned $expected"
        }
        if {$level ne "ra_lane"} {
            dict for {index chain} $chains {
                set lanes [lmap element [lindex $chain 1] {
                    if {[lindex $element 0] ne "lane"} continue
                    format "%s/%s" [[lindex $element 1] getName] [lindex $element 2]
                }]
                set planned [expr {$index < 8 ? [list "u_lane[expr {$index / 2}]/scan_in\[[expr {$index % 2}]\]"] : {}}]
                if {$lanes ne $planned} {
                    lappend broken "chain $index passes lane segments {$lanes}, planned {$planned}"
                }
            }
        }
        set lengths [lmap {index chain} $chains {
            llength [lsearch -all -index 0 [lindex $chain 1] flop]
        }]
        set elements [concat {*}[lmap {index chain} $chains { lindex $chain 1 }]]
        set segments [llength [lsearch -all -index 0 $elements lane]]
        if {[llength $broken] == 0 && $missing == 0} {
            report PASS "chain stitching" [format \
                "%d chains, each from its scan_in to its scan_out, of %s flops%s, all %d scan flops on one" \
                [dict size $chains] [join $lengths ", "] \
                [expr {$segments ? " and $segments lane segments as planned" : ""}] $scan_flops]
        } else {
            report FAIL "chain stitching" [format \
                "%d of %d chains stitched; %d of %d scan flops on no chain, %d holding their own output; %s" \
                $stitched $expected $missing $scan_flops $held [join [lrange $broken 0 3] {; }]]
        }
    }

    proc element_clocks {element} {
        lassign $element type object
        if {![dict exists $::clock_of $object]} {
            return {}
        }
        dict get $::clock_of $object
    }

    # chain clocks and ends, judged on the chains that run from port to port
    set whole [dict filter $chains script {index chain} { expr {[lindex $chain 0] eq "scan_out\[$index\]"} }]
    item "chain clocks" {
        if {[dict size $whole] == 0} {
            error "no chain runs from its scan_in to its scan_out yet"
        }
        set mixed {}
        set text {}
        dict for {index chain} $whole {
            set clocks [lsort -unique [concat {*}[lmap element [lindex $chain 1] { element_clocks $element }]]]
            lappend text "$index [join $clocks +]"
            if {[llength $clocks] != 1} {
                lappend mixed "chain $index on {$clocks}"
            }
        }
        set judged [format "%d of %d chains" [dict size $whole] [dict size $chains]]
        if {[llength $mixed] == 0 && [dict size $whole] == [dict size $chains]} {
            report PASS "chain clocks" "$judged, each on one clock ([join $text {, }])"
        } else {
            report FAIL "chain clocks" "$judged judged, [llength $mixed] mixing clocks: [join $mixed {; }]"
        }
    }

    item "chain ends" {
        if {[dict size $whole] == 0} {
            error "no chain runs from its scan_in to its scan_out yet"
        }
        set wrong {}
        dict for {index chain} $whole {
            lassign [lindex [lindex $chain 1] end] type object
            if {$type eq "flop" && [regexp {(^|\.)stage1(\$|_reg|\[|$)} [$object getName]]} {
                lappend wrong "chain $index ends on [$object getName]"
            }
        }
        set judged [format "%d of %d chains" [dict size $whole] [dict size $chains]]
        if {[llength $wrong] == 0 && [dict size $whole] == [dict size $chains]} {
            report PASS "chain ends" "$judged, none ending on a synchronizer's first stage"
        } else {
            report FAIL "chain ends" "$judged judged: [join [concat $wrong {}] {; }]"
        }
    }

    # routing layers
    # The top signal layer of the flow's settings is the one that the sign-off limits give, and no signal pin
    # lies above it.
    item "routing layers" {
        # the limits that the level's configuration includes, which a revision shares with its grade
        set stream [open signoff/$block_name.toml]
        set configuration [read $stream]
        close $stream
        if {![regexp -line {^include = "([^"]+)"$} $configuration -> limits_file]} {
            error "signoff/$block_name.toml includes no limits"
        }
        set stream [open $limits_file]
        set limits [read $stream]
        close $stream
        if {![regexp {\[routing\][^\[]*?top_layer\s*=\s*"([^"]+)"} $limits -> target]} {
            error "$limits_file gives no routing top_layer"
        }
        set top [lindex [split $signal_layers -] end]
        set top_level [[$tech findLayer $top] getRoutingLevel]
        set wrong {}
        if {$top ne $target} {
            lappend wrong "the flow's top signal layer is $top"
        }
        set stored [$block getMaxRoutingLayer]
        if {$stored > 0 && $stored != $top_level} {
            lappend wrong "the database routes signals up to routing layer $stored"
        }
        set pins 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    incr pins
                    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        if {[llength $wrong] == 0} {
            report PASS "routing layers" "signals up to $top as planned, $pins signal pin shapes at or below it"
        } else {
            report FAIL "routing layers" "planned $target: [join [lrange $wrong 0 4] {; }]"
        }
    }
}

if {$failures > 0} {
    exit 1
}
