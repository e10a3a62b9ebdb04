# The setup's scan_chains gives each chain as {scan input, scan output, clock, lane or spine}, and a spine
# chain may start with a lane instance's chain, from its scan input to its scan output pin.
set block [ord::get_db_block]

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Rows of the given height from south to north, each swept west to east and the next back, so that a chain
# crosses from one region of the block to the next only a few times.
proc snake_order {height flops} {
    set ranked {}
    foreach flop $flops {
        lassign [center_of [$flop getBBox]] x y
        set row [expr {int($y / $height)}]
        lappend ranked [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    lmap item [lsort -integer -index 1 [lsort -real -index 2 $ranked]] {lindex $item 0}
}

# Upright strips of equal count from west to east, up in the first and then alternately down and up. An odd
# count ends the last strip at the north, next to the lanes' pins.
proc strip_order {flops} {
    set ranked {}
    foreach flop $flops {
        lappend ranked [concat [list $flop] [center_of [$flop getBBox]]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set strips [expr {2 * round(sqrt([llength $ranked]) / 6.0) + 1}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $ranked] / $strips}]
        set last [expr {($strip + 1) * [llength $ranked] / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real $direction -index 2 [lrange $ranked $first $last]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# scanned flops by clock
set by_clock {}
set flop_clock {}
foreach clock $scan_clocks {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $flop_clock $inst]} {
            error "[$inst getName] is clocked by both [dict get $flop_clock $inst] and $clock"
        }
        dict set flop_clock $inst $clock
        dict lappend by_clock $clock $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $flop_clock $inst]} {
        error "scan flop [$inst getName] is on none of the clocks $scan_clocks"
    }
}

# synchronizers
# A first stage stands for its pair while the flops are grouped, and the pair then leads its chain.
set second_stage {}
dict for {clock flops} $by_clock {
    set first_stages {}
    set seconds {}
    set rest {}
    foreach flop $flops {
        if {[regexp {^(.*)\.stage1\$} [$flop getName] -> owner]} {
            dict set first_stages $owner $flop
            lappend rest $flop
        } elseif {[regexp {^(.*)\.stage2\$} [$flop getName] -> owner]} {
            dict set seconds $owner $flop
        } else {
            lappend rest $flop
        }
    }
    dict for {owner flop} $seconds {
        if {![dict exists $first_stages $owner]} {
            error "synchronizer $owner has a second stage without a first"
        }
        dict set second_stage [dict get $first_stages $owner] $flop
        dict unset first_stages $owner
    }
    if {[dict size $first_stages] > 0} {
        error "synchronizers [dict keys $first_stages] have a first stage without a second"
    }
    dict set by_clock $clock $rest
}

proc with_synchronizers {flops order_command} {
    set pairs {}
    set rest {}
    foreach flop $flops {
        if {[dict exists $::second_stage $flop]} {
            lappend pairs $flop [dict get $::second_stage $flop]
        } else {
            lappend rest $flop
        }
    }
    concat $pairs [{*}$order_command $rest]
}

# chain members
# The lane sweeps its flops in rows from south to north and cuts the sweep into its chains, the southern part
# first. The spine cuts its flops of a clock into groups by x, one for each chain of that clock, from west to
# east.
set members {}
set lane_chains {}
set spine_chains {}
foreach chain $scan_chains {
    lassign $chain input output clock segment
    dict lappend [expr {$segment eq "lane" ? "lane_chains" : "spine_chains"}] $clock $chain
}
dict for {clock chains} $lane_chains {
    set height [database_units $snake_row_height]
    set ordered [snake_order $height [dict get $by_clock $clock]]
    set count [llength $chains]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $ordered] / $count}]
        set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
        dict set members [lindex $chains $index 0] \
            [with_synchronizers [lrange $ordered $first $last] [list snake_order $height]]
    }
}
dict for {clock chains} $spine_chains {
    set ranked {}
    foreach flop [dict get $by_clock $clock] {
        lappend ranked [list $flop [lindex [center_of [$flop getBBox]] 0]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set count [llength $chains]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * [llength $ranked] / $count}]
        set last [expr {($index + 1) * [llength $ranked] / $count - 1}]
        set flops [lmap item [lrange $ranked $first $last] {lindex $item 0}]
        if {[llength $chain] > 4} {
            dict set members [lindex $chain 0] [with_synchronizers $flops strip_order]
        } else {
            dict set members [lindex $chain 0] \
                [with_synchronizers $flops [list snake_order [database_units $snake_row_height]]]
        }
    }
}

# lane chains at the top level, in their order from the lane's own run
set lane_orders {}
if {[info exists lane_chain_file]} {
    set stream [open $lane_chain_file]
    foreach line [split [read $stream] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [split $line "\t"] chain position clock name
        dict lappend lane_orders $chain $name
    }
    close $stream
}

# stitching
# Each flop's scan data input leaves its own output for the element before it. A chain through a lane starts
# with the lane and goes on from the lane's scan output, and the buffer that drove each scan output low takes
# the chain's last output.
set report [open $results/scan_chains.txt w]
puts $report "# chain\tposition\tclock\tinstance"
puts $report "# Position 0 is the flop whose scan data input is the chain's scan_in port, and the last position drives"
puts $report "# its scan_out port. Instance names are the netlist's, without escapes; a flop inside a lane is"
puts $report "# named LANE_INSTANCE/NAME."
foreach chain $scan_chains {
    lassign $chain input output clock segment lane lane_input lane_output
    set chain_index [regsub {.*\[([0-9]+)\]$} $input {\1}]
    set position 0
    set last_flop {}
    if {$segment eq "spine" && $lane ne ""} {
        # The lane comes first, so its scan input keeps the top-level port that the RTL gives it, and the
        # equivalence checks find the lane's inputs unchanged.
        set lane_inst [$block findInst $lane]
        set lane_chain [regsub {.*\[([0-9]+)\]$} $lane_input {\1}]
        foreach name [dict get $lane_orders $lane_chain] {
            puts $report "$chain_index\t$position\t$clock\t$lane/$name"
            incr position
        }
        set out_iterm [$lane_inst findITerm $lane_output]
        set previous [$out_iterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${lane}_$lane_output]
            $out_iterm connect $previous
        }
    } else {
        set previous [[$block findBTerm $input] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $input]
            [$block findBTerm $input] connect $previous
        }
        foreach iterm [$previous getITerms] {
            $iterm disconnect
        }
    }
    foreach flop [dict get $members $input] {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
        puts $report "$chain_index\t$position\t$clock\t[string map {\\ {}} [$flop getName]]"
        incr position
        set last_flop $flop
    }
    if {$last_flop ne "" && [string match *.stage1\$* [$last_flop getName]]} {
        error "chain $input ends on the first synchronizer stage [$last_flop getName]"
    }

    set port_net [[$block findBTerm $output] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set driver_input $iterm
        }
    }
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "scan chain %s to %s on %s: %d elements" $input $output $clock $position]
}
close $report

# Buffers that led a scan input port to its old load now drive nothing, and go with their nets.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
        }
        incr removed
        set found 1
    }
}
puts "buffers without loads removed: $removed"

