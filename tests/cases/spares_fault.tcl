set fault $::env(FAULT_KIND)

if {[file extension $::env(FAULT_LAYOUT)] eq ".odb"} {
    read_db $::env(FAULT_LAYOUT)
} else {
    foreach lef $::env(FAULT_LEFS) {
        read_lef $lef
    }
    read_def $::env(FAULT_LAYOUT)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# spare groups by name, each with its cells
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    error "no spare group in $::env(FAULT_LAYOUT)"
}
set names [lsort -dictionary [dict keys $groups]]
set first [lindex $names 0]

proc member {group kind} {
    [ord::get_db_block] findInst ${group}_$kind
}

# middle of a group's cells, in microns
proc location {group} {
    set x 0.0
    set y 0.0
    set members [dict get $::groups $group]
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $members] / $::units}] [expr {$y / [llength $members] / $::units}]
}

proc remove_group {group} {
    set nets {}
    foreach inst [dict get $::groups $group] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net [dict values $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    dict unset ::groups $group
}

proc logic_cells {} {
    set logic 0
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            incr logic
        }
    }
    list $spares $logic
}

# one bad copy of the layout
# Each copy is written at test time from the layout that the flow has just built, and is never committed.
switch $fault {
    few {
        # groups removed from the last on, until the spares make up less than 1.5% of the logic cells
        set removed 0
        foreach group [lreverse $names] {
            lassign [logic_cells] spares logic
            if {100.0 * $spares / $logic < 1.5} {
                break
            }
            remove_group $group
            incr removed
        }
        lassign [logic_cells] spares logic
        puts [format "%d groups removed, %d spare logic cells left, %.2f%% of %d" $removed $spares \
            [expr {100.0 * $spares / $logic}] $logic]
    }
    no_xor {
        odb::dbInst_destroy [member $first xor]
        puts "${first}_xor removed"
    }
    empty_window {
        # every group within 300 um of the group nearest the southwest corner, more than a window's diagonal
        set nearest ""
        foreach group $names {
            lassign [location $group] x y
            if {$nearest eq "" || $x + $y < $least} {
                set nearest $group
                set least [expr {$x + $y}]
            }
        }
        lassign [location $nearest] center_x center_y
        set removed {}
        foreach group $names {
            lassign [location $group] x y
            if {hypot($x - $center_x, $y - $center_y) <= 300.0} {
                remove_group $group
                lappend removed $group
            }
        }
        puts [format "groups within 300 um of %.1f %.1f um removed: %s" $center_x $center_y [join $removed " "]]
    }
    untied {
        [[member $first nand] findITerm A] disconnect
        puts "${first}_nand/A left open"
    }
    driven_output {
        # the inverter's output drives the buffer's input
        set net [odb::dbNet_create $block ${first}_fault]
        set buffer_input [[member $first buffer] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
        [[member $first inverter] findITerm Y] connect $net
        puts "${first}_inverter/Y drives ${first}_buffer/A"
    }
    reset_low {
        set flop [member $first flop_1]
        set low [[$flop findITerm CLK] getNet]
        [$flop findITerm RESET_B] disconnect
        [$flop findITerm RESET_B] connect $low
        puts "${first}_flop_1/RESET_B tied low"
    }
    stray_group {
        # the group moved by the offset from its middle to the die's middle, over a macro or a lane, or where
        # the spine holds the die's middle, as in derivative Q, to the middle of lane 0
        set die [$block getDieArea]
        set target [list [expr {[$die xMax] / 2.0 / $units}] [expr {[$die yMax] / 2.0 / $units}]]
        set lane [$block findInst u_lane0]
        if {$lane ne "NULL" && [$lane getOrient] eq "R0" && [[$lane getBBox] yMin] > [$die yMax] / 2} {
            set box [$lane getBBox]
            set target [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        }
        lassign [location $first] x y
        set shift_x [expr {round(([lindex $target 0] - $x) * $units)}]
        set shift_y [expr {round(([lindex $target 1] - $y) * $units)}]
        foreach inst [dict get $groups $first] {
            lassign [$inst getLocation] inst_x inst_y
            $inst setLocation [expr {$inst_x + $shift_x}] [expr {$inst_y + $shift_y}]
        }
        puts [format "%s moved to %.2f %.2f um" $first {*}$target]
    }
    no_spares {
        foreach group $names {
            remove_group $group
        }
        puts "[llength $names] groups removed"
    }
    default {
        error "unknown fault $fault"
    }
}
write_def $::env(FAULT_OUTPUT)
