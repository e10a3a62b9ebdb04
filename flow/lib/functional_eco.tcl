source flow/lib/flow.tcl

# The released routed database takes the patch that the cone comparison wrote: new cells beside the register
# that each serves, changed pins, new flops on the scan chains. Only the new cells are placed and repaired, and
# every released cell keeps its place and size.
set corners {slow fast}
set ::clock_tree_built 1
read_libraries
read_db $eco_start
read_constraints
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

# released cells and their placement status
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# patch
set created {}
set touched {}
set registers {}

proc eco_net {kind name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "eco"} {
            error "the layout has no net $name"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc eco_cell {name master anchor} {
    set anchor_inst [$::block findInst $anchor]
    if {$anchor_inst eq "NULL"} {
        error "anchor $anchor of $name is not in the layout"
    }
    # a new register is built on its scan twin
    if {$name in $::registers} {
        set master [scan_equivalent $master]
        if {$master eq ""} {
            error "$name has no scan twin"
        }
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    $inst setLocation {*}[$anchor_inst getLocation]
    $inst setPlacementStatus PLACED
    dict set ::created $name $inst
}

# Pins on the layout's nets are connected once every new cell stands, so that a tree's free room is counted
# with the new pins that are already on it.
set pending {}
proc eco_connect {name pin kind net_name} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set net [eco_net $kind $net_name]
    if {$kind eq "layout"} {
        lappend ::pending $iterm $net
        return
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc eco_reconnect {name pin kind net_name} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
    }
    eco_connect $name $pin $kind $net_name
}

proc eco_register {name anchor} {
    lappend ::registers $name
    dict set ::register_anchors $name $anchor
}

source $eco_patch
puts "eco cells: [dict size $created], registers: [llength $registers]"

# Loads on a net that a buffer tree carries go to the nearest net of the tree with room for them, since the
# released tree's leaves are full up to the fanout limit. A data load that finds no room stays on the root for
# the electrical repair to buffer, and a clock load that finds none stops the stage.
set fanout_limit 8

proc tree_nets {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc drives_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# A new leaf of a full clock tree: a copy of the buffer that drives the tree's last net, on that buffer's input.
set leaf_count 0
proc new_leaf {root} {
    set leaf ""
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
                set leaf [$iterm getInst]
            }
        }
    }
    if {$leaf eq ""} {
        error "the clock tree of [$root getName] has no buffer to copy for a new leaf"
    }
    set input [[$leaf findITerm A] getNet]
    if {[loads_of $input] >= $::fanout_limit} {
        error "the input net [$input getName] of [$leaf getName] has no room for a new leaf"
    }
    set name eco_clock_leaf_$::leaf_count
    incr ::leaf_count
    set buffer [odb::dbInst_create $::block [$leaf getMaster] $name]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    dict set ::created $name $buffer
    dict set ::touched [$input getName] $input
    puts "new clock leaf $name of [[$leaf getMaster] getName] beside [$leaf getName]"
    return $output
}

proc attach {iterm net} {
    set inst [$iterm getInst]
    set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}]
    set here [$inst getLocation]
    set best ""
    set nets [tree_nets $net]
    foreach candidate $nets {
        if {[llength $nets] > 1 && [drives_buffer $candidate]} {
            continue
        }
        if {[loads_of $candidate] < $::fanout_limit} {
            set gap [distance $here [driver_location $candidate]]
            if {$best eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
    }
    if {$best eq "" && $clock} {
        set best [new_leaf $net]
    }
    if {$best eq ""} {
        set best $net
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $best
    dict set ::touched [$best getName] $best
}

foreach {iterm net} $pending {
    attach $iterm $net
}

# scan
# Each new flop becomes its scan twin, and the new flops join the chain of the register beside the first of
# them, ahead of that register, in the order of their names. The chain list gains them at those positions.
set scan_flops [lmap name [lsort -dictionary $registers] { $block findInst $name }]
set chain_lines [split [string trim [read [open $eco_chains]]] "\n"]
if {[llength $scan_flops] > 0} {
    set next_name [dict get $register_anchors [[lindex $scan_flops 0] getName]]
    set next [$block findInst $next_name]
    set scan_input [$next findITerm SCD]
    if {$scan_input eq "NULL"} {
        error "$next_name, beside the new flops, is not a scan flop"
    }
    set previous_net [$scan_input getNet]
    set scan_enable_net [[$next findITerm SCE] getNet]
    foreach inst $scan_flops {
        [$inst findITerm SCD] connect $previous_net
        dict set touched [$previous_net getName] $previous_net
        attach [$inst findITerm SCE] $scan_enable_net
        set previous_net [[$inst findITerm Q] getNet]
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    dict set touched [$previous_net getName] $previous_net

    # the chain list names instances without the database's escapes
    set listed_name [string map {\\[ [ \\] ]} $next_name]
    set position -1
    foreach line $chain_lines {
        incr position
        if {[lindex [split $line "\t"] 3] eq $listed_name} {
            break
        }
    }
    if {[lindex [split [lindex $chain_lines $position] "\t"] 3] ne $listed_name} {
        error "$listed_name is not in the chain list"
    }
    lassign [split [lindex $chain_lines $position] "\t"] chain_index - chain_clock
    set inserted [lmap inst $scan_flops {
        join [list $chain_index 0 $chain_clock [string map {\\[ [ \\] ]} [$inst getName]]] "\t"
    }]
    set chain_lines [linsert $chain_lines $position {*}$inserted]
    puts "scan: [llength $scan_flops] flops ahead of $next_name on chain $chain_index"
}
set stream [open $results/scan_chains.txt w]
set counts {}
foreach line $chain_lines {
    if {[string match "#*" $line]} {
        puts $stream $line
        continue
    }
    lassign [split $line "\t"] chain_index - chain_clock name
    dict incr counts $chain_index
    puts $stream [join [list $chain_index [expr {[dict get $counts $chain_index] - 1}] $chain_clock $name] "\t"]
}
close $stream

# rough places
# Each new cell moves, in a few rounds, to the mean place of the other cells and pins on its nets, leaving out
# nets too wide to say where a cell belongs. Legalization then finds free sites nearby.
proc mean_place {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] == 0} {
        return [$inst getLocation]
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst [dict values $created] {
        $inst setLocation {*}[mean_place $inst]
    }
}

# placement of the new cells alone
proc hold_released {status} {
    dict for {name released_status} $::released {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [expr {$status eq "released" ? $released_status : $status}]
        }
    }
}
hold_released LOCKED
detailed_placement
hold_released released

# repair of the new cells' nets, on the released layout's extracted wires
# The released cells keep their sizes, so repair can only size and buffer the new logic.
read_spef $eco_parasitics
foreach name [dict keys $released] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
report_placed_timing 11_eco_patch {}
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
repair_timing -setup -skip_pin_swap -setup_margin 0
repair_timing -hold -hold_margin 0
hold_released LOCKED
detailed_placement
check_placement -verbose
hold_released released
foreach name [dict keys $released] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}

# every net of a new cell and every net that lost or gained a pin is routed again
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: $added cells added, [dict size $touched] nets to route again"
set stream [open $results/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        puts $stream [$inst getName]
    }
}
close $stream
report_placed_timing 11_eco {}
save_stage 11_eco
