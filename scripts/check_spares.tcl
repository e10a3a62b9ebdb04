set block_name $::env(SPARES_BLOCK)
set layout $::env(SPARES_LAYOUT)

# targets
# Spare logic cells make up this share of the placed logic cells at least, in percent, and every window of the
# allowed area holds a group. The allowed area keeps this far from macros and register strips, in microns.
set least_share 1.5
set window 200.0
set clearance 10.0

# kinds that every group holds, by the kit cells that serve as each, and how many of each
set kinds {
    flop {^sg13g2_s?dfrbpq?_[0-9]+$} 2
    nand2 {^sg13g2_nand2b?_[0-9]+$} 1
    nor2 {^sg13g2_nor2b?_[0-9]+$} 1
    aoi {^sg13g2_a[0-9]+oi_[0-9]+$} 1
    oai {^sg13g2_o[0-9]+ai_[0-9]+$} 1
    inverter {^sg13g2_inv_[0-9]+$} 1
    buffer {^sg13g2_buf_[0-9]+$} 1
    mux2 {^sg13g2_mux2_[0-9]+$} 1
    xor2 {^sg13g2_xor2_[0-9]+$} 1
}

# tie cells and their level, and the flop pins that must be tied to hold the flop still
set tie_levels {sg13g2_tiehi high sg13g2_tielo low}
set flop_levels {RESET_B high CLK low}

set failures 0

# Spares that a metal-only ECO has put to use, one name a line, are set aside from the tie and output items.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set stream [open $::env(SPARES_USED)]
    foreach name [split [string trim [read $stream]] "\n"] {
        dict set used $name 1
    }
    close $stream
    if {[dict size $used] == 0} {
        error "$::env(SPARES_USED) names no spare"
    }
}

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

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc is_tie {inst} {
    dict exists $::tie_levels [[$inst getMaster] getName]
}

proc is_logic {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && ![is_tie $inst]}
}

proc kind_of {inst} {
    set cell [[$inst getMaster] getName]
    foreach {kind pattern count} $::kinds {
        if {[regexp $pattern $cell]} {
            return $kind
        }
    }
    return ""
}

proc inside {box area} {
    lassign $box x_min y_min x_max y_max
    lassign $area area_x_min area_y_min area_x_max area_y_max
    expr {$x_min >= $area_x_min - 1e-6 && $y_min >= $area_y_min - 1e-6 && $x_max <= $area_x_max + 1e-6 \
        && $y_max <= $area_y_max + 1e-6}
}

# layout
item layout {
    if {![file exists $layout]} {
        error "$layout is missing"
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $::env(SPARES_LEFS) {
            read_lef $lef
        }
        read_def $layout
    }
    set design [[ord::get_db_block] getName]
    if {$design ne $block_name} {
        error "$layout holds $design, not $block_name"
    }
}
if {$failures > 0} {
    exit 1
}
set block [ord::get_db_block]
set core [box_microns [$block getCoreArea]]

# Lanes in two rows, some of them turned MX, are derivative Q's plan.
proc two_rows {lanes} {
    set rows {}
    foreach lane $lanes {
        dict set rows [[$lane getBBox] yMin] 1
    }
    expr {[dict size $rows] == 2}
}

# allowed area
# The lane's groups stand in the band south of the macros and the column east of them, the top's in the spine
# below the lanes and the bands under their pins, west, east and north of the buffer macros and their strip.
set areas {}
item areas {
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set lanes [lmap macro $macros {
        if {[[$macro getMaster] getName] ne "ra_lane"} continue
        set macro
    }]
    set buffers [lmap macro $macros {
        if {[[$macro getMaster] getName] eq "ra_lane"} continue
        set macro
    }]
    lassign $core core_x_min core_y_min core_x_max core_y_max
    if {$block_name eq "ra_lane"} {
        if {[llength $macros] == 0} {
            error "no macro in $layout"
        }
        set south $core_y_max
        set east $core_x_min
        foreach macro $macros {
            lassign [box_microns [$macro getBBox]] x_min y_min x_max y_max
            set south [expr {min($south, $y_min)}]
            set east [expr {max($east, $x_max)}]
        }
        set band_top [expr {$south - $clearance}]
        set areas [list [list $core_x_min $core_y_min $core_x_max $band_top] \
            [list [expr {$east + $clearance}] $band_top $core_x_max $core_y_max]]
    } elseif {$block_name eq "lewes_ra" && ([llength $lanes] == 0 || [llength $buffers] == 0)} {
        error "[llength $lanes] lanes and [llength $buffers] buffer macros in $layout"
    } elseif {$block_name eq "lewes_ra" && [two_rows $lanes]} {
        # derivative Q: the spine between the bands in front of both rows' pins, west of the buffer macros
        # and south and north of them and their strips
        set spine_low $core_y_min
        set spine_high $core_y_max
        foreach lane $lanes {
            lassign [box_microns [$lane getBBox]] x_min y_min x_max y_max
            if {[$lane getOrient] eq "MX"} {
                set spine_low [expr {max($spine_low, $y_max)}]
            } else {
                set spine_high [expr {min($spine_high, $y_min)}]
            }
        }
        set lane_edges [list $spine_low $spine_high]
        set middle [expr {($spine_low + $spine_high) / 2}]
        foreach blockage [$block getBlockages] {
            lassign [box_microns [$blockage getBBox]] x_min y_min x_max y_max
            if {$y_min >= $spine_low && $y_max <= $middle} {
                set spine_low [expr {max($spine_low, $y_max)}]
            } elseif {$y_max <= $spine_high && $y_min >= $middle} {
                set spine_high [expr {min($spine_high, $y_min)}]
            }
        }
        if {$lane_edges eq [list $spine_low $spine_high]} {
            error "no placement blockage marks the bands in front of the lanes"
        }
        set west $core_x_max
        set east $core_x_min
        set low $core_y_max
        set high $core_y_min
        foreach buffer $buffers {
            lassign [box_microns [$buffer getBBox]] x_min y_min x_max y_max
            set west [expr {min($west, $x_min - $clearance)}]
            set east [expr {max($east, $x_max + $clearance)}]
            set low [expr {min($low, $y_min - $clearance)}]
            set high [expr {max($high, $y_max + $clearance)}]
        }
        set strips 0
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                lassign [box_microns $box] x_min y_min x_max y_max
                set low [expr {min($low, $y_min - $clearance)}]
                set high [expr {max($high, $y_max + $clearance)}]
                incr strips
            }
        }
        if {$strips == 0 || $west >= $east} {
            error "no buffer macro with a region for its registers"
        }
        set areas [list [list $core_x_min $spine_low $west $spine_high] [list $west $spine_low $east $low] \
            [list $west $high $east $spine_high]]
    } elseif {$block_name eq "lewes_ra"} {
        set spine_top $core_y_max
        foreach lane $lanes {
            set spine_top [expr {min($spine_top, [lindex [box_microns [$lane getBBox]] 1])}]
        }
        set lane_bottom $spine_top
        foreach blockage [$block getBlockages] {
            set spine_top [expr {min($spine_top, [lindex [box_microns [$blockage getBBox]] 1])}]
        }
        if {$spine_top >= $lane_bottom} {
            error "no placement blockage marks the bands under the lanes"
        }
        set west $core_x_max
        set east $core_x_min
        set top $core_y_min
        foreach buffer $buffers {
            lassign [box_microns [$buffer getBBox]] x_min y_min x_max y_max
            set west [expr {min($west, $x_min - $clearance)}]
            set east [expr {max($east, $x_max + $clearance)}]
            set top [expr {max($top, $y_max + $clearance)}]
        }
        set strips 0
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                set top [expr {max($top, [lindex [box_microns $box] 3] + $clearance)}]
                incr strips
            }
        }
        if {$strips == 0} {
            error "no region holds the buffer registers"
        }
        set areas [list [list $core_x_min $core_y_min $west $spine_top] \
            [list $east $core_y_min $core_x_max $spine_top] [list $west $top $east $spine_top]]
    } else {
        error "no allowed area is known for $block_name"
    }
    set text [join [lmap area $areas { format "%.2f %.2f %.2f %.2f" {*}$area }] ", "]
    puts "allowed area: $text um"
}

# groups
# A spare is named spare_GROUP_KIND, and a group stands at the middle of its cells.
set groups {}
set strays {}
item groups {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp {^(spare_[0-9]+)_[a-z0-9_]+$} $name -> group]} {
            lappend strays $name
            continue
        }
        dict lappend groups $group $inst
    }
    if {[dict size $groups] == 0} {
        error "no spare group in $layout"
    }
    set locations {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        set x 0.0
        set y 0.0
        set found {}
        set ties {}
        foreach inst [dict get $groups $group] {
            lassign [box_microns [$inst getBBox]] x_min y_min x_max y_max
            set x [expr {$x + ($x_min + $x_max) / 2}]
            set y [expr {$y + ($y_min + $y_max) / 2}]
            if {[is_tie $inst]} {
                lappend ties [dict get $tie_levels [[$inst getMaster] getName]]
            } else {
                set kind [kind_of $inst]
                lappend found [expr {$kind eq "" ? [[$inst getMaster] getName] : $kind}]
            }
        }
        set count [llength [dict get $groups $group]]
        dict set locations $group [list [expr {$x / $count}] [expr {$y / $count}]]
        puts [format "group %s at %.2f %.2f um: %s; ties %s" $group {*}[dict get $locations $group] \
            [join $found " "] [join $ties " "]]
    }
}
if {[dict size $groups] == 0} {
    exit 1
}

# share of the placed logic cells
item count {
    set logic 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![is_logic $inst]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            incr logic
        }
    }
    if {$logic == 0} {
        error "no placed logic cell"
    }
    set share [expr {100.0 * $spares / $logic}]
    report [expr {$share >= $least_share ? "PASS" : "FAIL"}] count [format \
        "%d spare logic cells in %d groups, %.2f%% of %d placed logic cells (every standard cell but fillers,\
        taps, antenna diodes, tie cells and the spares), at least %.1f%%" $spares [dict size $groups] $share \
        $logic $least_share]
}

# kinds of each group
item kinds {
    set lacking $strays
    dict for {group members} $groups {
        set found {}
        foreach inst $members {
            dict incr found [kind_of $inst]
        }
        foreach {kind pattern count} $kinds {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$have < $count} {
                lappend lacking "$group has $have $kind of $count"
            }
        }
    }
    set listed [join [lmap {kind pattern count} $kinds { expr {$count > 1 ? "$count $kind" : $kind} }] ", "]
    if {[llength $lacking] == 0} {
        report PASS kinds "[dict size $groups] groups, each with $listed"
    } else {
        report FAIL kinds "[llength $lacking] faults against $listed: [join [lrange $lacking 0 4] {; }]"
    }
}

# Every input of a spare is on a net that one tie cell of its own group drives alone, and the flops are tied
# so that they hold still.
item inputs {
    set wrong {}
    set inputs 0
    dict for {group members} $groups {
        foreach inst $members {
            if {[is_tie $inst] || [dict exists $used [$inst getName]]} {
                continue
            }
            set flop [expr {[kind_of $inst] eq "flop"}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr inputs
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend wrong "$pin open"
                    continue
                }
                set drivers [lmap other [$net getITerms] {
                    if {![$other isOutputSignal]} continue
                    $other getInst
                }]
                if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![is_tie [lindex $drivers 0]] \
                    || ![string match ${group}_* [[lindex $drivers 0] getName]]} {
                    lappend wrong "$pin on [$net getName], which no tie cell of $group drives alone"
                    continue
                }
                set level [dict get $tie_levels [[[lindex $drivers 0] getMaster] getName]]
                set pin_name [[$iterm getMTerm] getName]
                if {$flop && [dict exists $flop_levels $pin_name] && [dict get $flop_levels $pin_name] ne $level} {
                    lappend wrong "$pin tied $level"
                }
            }
        }
    }
    set rule [join [lmap {pin level} $flop_levels { format "%s %s" $pin $level }] ", "]
    if {[llength $wrong] == 0} {
        report PASS inputs "$inputs spare inputs, each tied by a tie cell of its group, flops with $rule"
    } else {
        report FAIL inputs "[llength $wrong] of $inputs spare inputs untied or tied wrong (flops $rule):\
            [join [lrange $wrong 0 4] {; }]"
    }
}

item outputs {
    set wrong {}
    set outputs 0
    dict for {group members} $groups {
        foreach inst $members {
            if {[is_tie $inst] || [dict exists $used [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
                }
            }
        }
    }
    if {[llength $wrong] == 0} {
        report PASS outputs "$outputs spare outputs, none connected"
    } else {
        report FAIL outputs "[llength $wrong] of $outputs spare outputs connected: [join [lrange $wrong 0 4] {; }]"
    }
}

# the spares in use and those that remain free, by kind
if {[dict size $used] > 0} {
    item used {
        set taken {}
        set free {}
        set unknown [dict keys $used]
        dict for {group members} $groups {
            foreach inst $members {
                if {[is_tie $inst]} {
                    continue
                }
                set name [$inst getName]
                if {[dict exists $used $name]} {
                    dict incr taken [kind_of $inst]
                    set unknown [lsearch -all -inline -not -exact $unknown $name]
                } else {
                    dict incr free [kind_of $inst]
                }
            }
        }
        set text [format "%d spares in use (%s), %d free (%s)" [tcl::mathop::+ 0 {*}[dict values $taken]] \
            [join [lmap {kind count} $taken { format "%d %s" $count $kind }] ", "] \
            [tcl::mathop::+ 0 {*}[dict values $free]] [join [lmap {kind count} $free { format "%d %s" $count $kind }] ", "]]
        if {[llength $unknown] == 0} {
            report PASS used $text
        } else {
            report FAIL used "$text; [llength $unknown] listed names are no spare of the layout: [join [lrange $unknown 0 4] {; }]"
        }
    }
}

# every spare cell inside the allowed area
item placement {
    if {[llength $areas] == 0} {
        error "no allowed area"
    }
    set outside {}
    set unplaced 0
    dict for {group members} $groups {
        foreach inst $members {
            if {![$inst isPlaced]} {
                incr unplaced
                lappend outside "[$inst getName] unplaced"
                continue
            }
            set box [box_microns [$inst getBBox]]
            set held 0
            foreach area $areas {
                if {[inside $box $area]} {
                    set held 1
                }
            }
            if {!$held} {
                lappend outside [format "%s at %.2f %.2f um" [$inst getName] {*}[lrange $box 0 1]]
            }
        }
    }
    if {[llength $outside] == 0} {
        report PASS placement "every cell of [dict size $groups] groups placed in the allowed area"
    } else {
        report FAIL placement "[llength $outside] spare cells outside the allowed area: [join [lrange $outside 0 4] {; }]"
    }
}

# Each area is cut into equal windows of at most the window size, and each window must hold a group.
item windows {
    if {[llength $areas] == 0} {
        error "no allowed area"
    }
    set empty {}
    set total 0
    set fewest ""
    foreach area $areas {
        lassign $area x_min y_min x_max y_max
        set columns [expr {int(ceil(($x_max - $x_min) / $window - 1e-6))}]
        set rows [expr {int(ceil(($y_max - $y_min) / $window - 1e-6))}]
        set width [expr {($x_max - $x_min) / $columns}]
        set height [expr {($y_max - $y_min) / $rows}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set left [expr {$x_min + $column * $width}]
                set bottom [expr {$y_min + $row * $height}]
                set held 0
                dict for {group location} $locations {
                    lassign $location x y
                    if {$x >= $left && $x < $left + $width && $y >= $bottom && $y < $bottom + $height} {
                        incr held
                    }
                }
                incr total
                if {$fewest eq "" || $held < $fewest} {
                    set fewest $held
                }
                if {$held == 0} {
                    lappend empty [format "%.1f %.1f %.1f %.1f" $left $bottom [expr {$left + $width}] \
                        [expr {$bottom + $height}]]
                }
            }
        }
    }
    set size [format "%.0f x %.0f um" $window $window]
    if {[llength $empty] == 0} {
        report PASS windows "$total windows of at most $size in the allowed area, each with a group, $fewest at fewest"
    } else {
        report FAIL windows "[llength $empty] of $total windows of at most $size hold no group: [join [lrange $empty 0 4] {; }] um"
    }
}

if {$failures > 0} {
    exit 1
}
