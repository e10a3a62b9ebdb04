source flow/lib/flow.tcl

# The released routed database takes the spare patch: spare cells leave their ties for the changed cones, the
# changed registers' data pins move to the new nets, and every cell keeps its master, place and orientation.
# Only the nets that gain or lose a pin are routed again, on the lower layers, from what is left of their wires.
set corners {slow fast}
set ::clock_tree_built 1
read_libraries
read_db $eco_start
read_constraints
set_layers
set block [ord::get_db_block]
file copy -force $eco_parasitics $results/released.spef
read_corner_parasitics $results/released.spef

set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $eco_signal_layers
global_route -start_incremental

# nets with wire on the held layers
set held_nets {}
set stream [open $eco_held]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set held_nets $name 1
}
close $stream

# patch
set touched {}
set lost_pins {}
set used {}
set fanout_limit 8

proc touch {net} {
    dict set ::touched [$net getName] $net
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

# nets of a buffer tree from its root, the root first
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc drives_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        touch $old
        lappend ::lost_pins [$old getName]
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

proc spare_use {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_} $name]} {
        error "$name is no spare cell of the layout"
    }
    $inst setDoNotTouch 0
    lappend ::used $inst
}

# A new pin on a layout net goes to the net of its buffer tree nearest to it that has room under the fanout
# limit, since the tree's nets carry the same signal: to a net that drives the tree's own buffers, or has wire
# on the held layers, only where no other has room.
proc spare_connect {name pin kind net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no cell $name"
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $net_name]
    if {$kind eq "eco"} {
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $net_name]
        }
    } elseif {$net eq "NULL"} {
        error "the layout has no net $net_name"
    } elseif {![$iterm isOutputSignal]} {
        set here [$inst getLocation]
        set best ""
        set nets [tree_nets $net]
        foreach candidate $nets {
            if {[loads_of $candidate] < $::fanout_limit} {
                set gap [distance $here [driver_location $candidate]]
                if {[drives_buffer $candidate]} {
                    set gap [expr {$gap + 1e8}]
                }
                if {[dict exists $::held_nets [$candidate getName]]} {
                    set gap [expr {$gap + 1e9}]
                }
                if {$best eq "" || $gap < $best_gap} {
                    set best $candidate
                    set best_gap $gap
                }
            }
        }
        if {$best eq ""} {
            error "no net of the tree of $net_name has room for $name/$pin"
        }
        set net $best
    }
    move_pin $iterm $net
}

# A new flop's clock pin joins the leaf of the free-running tree that the patch names, which must have room
# under the fanout limit.
proc spare_clock {name pin leaf} {
    set net [$::block findNet $leaf]
    if {$net eq "NULL" || [loads_of $net] >= $::fanout_limit} {
        error "clock leaf $leaf has no room for $name/$pin"
    }
    move_pin [[$::block findInst $name] findITerm $pin] $net
    puts "clock leaf of $name: $leaf"
}

source $eco_patch
puts "spare cells used: [llength $used]"

# No cell may have moved, changed master or turned.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        error "cell $name was added"
    }
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    error "cells were removed"
}

# The wires of the nets that lost a pin are routed again where they hold only lower layers. Nets that gained a
# pin keep theirs, which the router goes on from, as do those with wire on the held layers.
set rerouted {}
foreach name [lsort -unique $lost_pins] {
    set net [$block findNet $name]
    if {[dict exists $held_nets $name]} {
        puts "net $name lost a pin and keeps its wire, which reaches the held layers"
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend rerouted $name
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets changed, [llength $rerouted] of them routed anew: [join $rerouted { }]"
set stream [open $results/eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
set stream [open $results/eco_cells.txt w]
puts $stream [join [lsort [lmap inst $used { $inst getName }]] "\n"]
close $stream
save_stage 11_spare_patch
