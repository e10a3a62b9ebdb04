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

# The scan flop that a chain net feeds through buffers, or the buffer that drives a scan output port.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop $inst]
        }
        if {[[$iterm getMTerm] getName] ne "A" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        foreach port [$output getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list port $inst]
            }
        }
        set found [scan_load $output]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# The port whose clock reaches a flop through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "the clock of [$inst getName] comes from $master"
        }
    }
    [lindex [$net getBTerms] 0] getName
}

# one bad copy of the layout
# Each copy is written at test time from the layout that the flow has just built, and is never committed.
switch $fault {
    macro_r90 {
        set macros [lsort [lmap inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            $inst getName
        }]]
        set macro [$block findInst [lindex $macros 0]]
        $macro setPlacementStatus PLACED
        $macro setOrient R90
        $macro setPlacementStatus FIRM
        puts "[$macro getName] turned R90"
    }
    pin_north {
        # an input of the lane's operation link on the north edge
        set pin [$block findBTerm in_valid]
        set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
        set die [$block getDieArea]
        set units [$block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {double([$die yMax]) / $units}]
        place_pin -pin_name in_valid -layer [[$box getTechLayer] getName] -location [list $x $y] \
            -force_to_die_boundary
        puts [format "in_valid moved to %.2f %.2f um" $x $y]
    }
    chain_end {
        # The reset synchronizer's first stage leaves the head of its chain for the tail, and the second stage
        # takes its place.
        set first ""
        foreach inst [$block getInsts] {
            if {[string match {u_reset_sync.stage1$*} [$inst getName]]} {
                set first $inst
            }
        }
        set head_net [[$first findITerm SCD] getNet]
        set first_net [[$first findITerm Q] getNet]
        set second [lindex [scan_load $first_net] 1]
        set last $second
        while {[lindex [set next [scan_load [[$last findITerm Q] getNet]]] 0] eq "flop"} {
            set last [lindex $next 1]
        }
        set tail_net [[$last findITerm Q] getNet]
        set out_buffer [lindex $next 1]
        [$second findITerm SCD] disconnect
        [$second findITerm SCD] connect $head_net
        [$first findITerm SCD] disconnect
        [$first findITerm SCD] connect $tail_net
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $first_net
        puts "[$first getName] moved to the end of its chain, after [$last getName]"
    }
    chain_clock {
        # A clk flop and a host_clk flop change places between their chains, each taking the other's scan data
        # input and feeding the other's next element.
        set picked {}
        foreach inst [$block getInsts] {
            set data [$inst findITerm SCD]
            if {$data eq "NULL" || [regexp {stage[12]} [$inst getName]]} {
                continue
            }
            set port [clock_port $inst]
            if {$port in {clk host_clk} && ![dict exists $picked $port]} {
                set next [scan_load [[$inst findITerm Q] getNet]]
                if {[lindex $next 0] eq "flop"} {
                    dict set picked $port [list $inst [$data getNet] [lindex $next 1]]
                }
            }
        }
        lassign [dict get $picked clk] core_flop core_head core_next
        lassign [dict get $picked host_clk] host_flop host_head host_next
        foreach {flop head next} [list $core_flop $host_head $host_next \
            $host_flop $core_head $core_next] {
            [$flop findITerm SCD] disconnect
            [$flop findITerm SCD] connect $head
            [$next findITerm SCD] disconnect
            [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
        }
        puts "[$core_flop getName] on clk and [$host_flop getName] on host_clk change chains"
    }
    lane_r0 {
        # lane 2 of the south row stands in its place turned back to R0, with its pins away from the spine
        set lane [$block findInst u_lane2]
        set box [$lane getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $lane setPlacementStatus PLACED
        $lane setOrient R0
        $lane setLocation $x $y
        $lane setPlacementStatus FIRM
        puts "u_lane2 turned R0 in its place"
    }
    outline_tall {
        # the die one row taller than the slot
        set die [$block getDieArea]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        $block setDieArea [odb::Rect die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]]
        puts "the die one row taller"
    }
    lanes_apart {
        # lanes 1 and 3 one site further east, which widens the channel of each row
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        foreach name {u_lane1 u_lane3} {
            set lane [$block findInst $name]
            lassign [$lane getLocation] x y
            $lane setPlacementStatus PLACED
            $lane setLocation [expr {$x + $site_width}] $y
            $lane setPlacementStatus FIRM
        }
        puts "u_lane1 and u_lane3 moved east by one site"
    }
    strip_shallow {
        # the buffer stack moved north until its top stands 100 um from the pin edge of the north row
        set units [$block getDbUnitsPerMicron]
        set pin_edge [[[$block findInst u_lane0] getBBox] yMin]
        set buffers [lmap inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ra_lane"} continue
            set inst
        }]
        set top [tcl::mathfunc::max {*}[lmap inst $buffers { [$inst getBBox] yMax }]]
        set shift [expr {$pin_edge - round(100 * $units) - $top}]
        foreach inst $buffers {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $shift}]
            $inst setPlacementStatus FIRM
        }
        puts [format "the buffer stack moved north by %.2f um" [expr {double($shift) / $units}]]
    }
    buffer_in_front {
        # The southmost buffer macro stands centred on lane 2's pins, 50 um in front of its pin edge.
        set units [$block getDbUnitsPerMicron]
        set lane [$block findInst u_lane2]
        set pins [lmap iterm [$lane getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            $iterm getBBox
        }]
        set middle [expr {([tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]] \
            + [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]) / 2}]
        set buffer ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ra_lane"} {
                continue
            }
            if {$buffer eq "" || [[$inst getBBox] yMin] < [[$buffer getBBox] yMin]} {
                set buffer $inst
            }
        }
        set width [[$buffer getMaster] getWidth]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {$middle - $width / 2}] [expr {[[$lane getBBox] yMax] + round(50 * $units)}]
        $buffer setPlacementStatus FIRM
        puts "[$buffer getName] moved in front of the pins of u_lane2"
    }
    spine_short {
        # the north row of lanes 100 um further south, which leaves the spine too short for its cells
        set units [$block getDbUnitsPerMicron]
        foreach name {u_lane0 u_lane1} {
            set lane [$block findInst $name]
            lassign [$lane getLocation] x y
            $lane setPlacementStatus PLACED
            $lane setLocation $x [expr {$y - round(100 * $units)}]
            $lane setPlacementStatus FIRM
        }
        puts "u_lane0 and u_lane1 moved south by 100 um"
    }
    cells_thinned {
        # every twentieth standard cell deleted, about 5% of the cell area
        set count 0
        set deleted 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            incr count
            if {$count % 20 == 0} {
                odb::dbInst_destroy $inst
                incr deleted
            }
        }
        puts "$deleted of $count standard cells deleted"
    }
    narrow_mx {
        # derivative R2's 16-bit macro turned MX in its place, with its pins north against the pair
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
                set macro $inst
            }
        }
        set box [$macro getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $macro setPlacementStatus PLACED
        $macro setOrient MX
        $macro setLocation $x $y
        $macro setPlacementStatus FIRM
        puts "[$macro getName] turned MX in its place"
    }
    row_south {
        # the row of lanes 100 um further south, which leaves the spine under it too short for its cells
        set units [$block getDbUnitsPerMicron]
        foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
            set lane [$block findInst $name]
            lassign [$lane getLocation] x y
            $lane setPlacementStatus PLACED
            $lane setLocation $x [expr {$y - round(100 * $units)}]
            $lane setPlacementStatus FIRM
        }
        puts "the four lanes moved south by 100 um"
    }
    lane_my {
        # lane 2 turned MY in its place, its pins still facing south
        set lane [$block findInst u_lane2]
        set box [$lane getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $lane setPlacementStatus PLACED
        $lane setOrient MY
        $lane setLocation $x $y
        $lane setPlacementStatus FIRM
        puts "u_lane2 turned MY in its place"
    }
    row_apart {
        # lane 3 15 um further east, which widens its channel past 40 um
        set units [$block getDbUnitsPerMicron]
        set lane [$block findInst u_lane3]
        lassign [$lane getLocation] x y
        $lane setPlacementStatus PLACED
        $lane setLocation [expr {$x + round(15 * $units)}] $y
        $lane setPlacementStatus FIRM
        puts "u_lane3 moved east by 15 um"
    }
    buffer_north {
        # the northmost buffer macro raised until its middle meets the lanes' south edge
        set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]
        set buffer ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ra_lane"} {
                continue
            }
            if {$buffer eq "" || [[$inst getBBox] yMax] > [[$buffer getBBox] yMax]} {
                set buffer $inst
            }
        }
        set box [$buffer getBBox]
        set shift [expr {$lane_bottom - ([$box yMin] + [$box yMax]) / 2}]
        lassign [$buffer getLocation] x y
        $buffer setPlacementStatus PLACED
        $buffer setLocation $x [expr {$y + $shift}]
        $buffer setPlacementStatus FIRM
        set units [$block getDbUnitsPerMicron]
        puts [format "%s moved north by %.2f um" [$buffer getName] [expr {double($shift) / $units}]]
    }
    clock_north {
        # the core clock pin 300 um further up the west edge
        set pin [$block findBTerm clk]
        set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
        set units [$block getDbUnitsPerMicron]
        set x [expr {double([[$block getDieArea] xMin]) / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units + 300.0}]
        place_pin -pin_name clk -layer [[$box getTechLayer] getName] -location [list $x $y] -force_to_die_boundary
        puts [format "clk moved to %.2f %.2f um" $x $y]
    }
    default {
        error "unknown fault $fault"
    }
}
write_def $::env(FAULT_OUTPUT)
