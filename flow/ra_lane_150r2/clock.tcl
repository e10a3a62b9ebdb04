# tree
# The tree starts at the clock pin on the south edge, where the top level taps it, and runs through the lane's
# own gate beside the pin to every flop and macro behind it. Sinks are clustered by eight at most, the kit's
# fanout limit.
# The macros' clock pins stay off the tree while it is built, and join it afterwards ahead of their read-data
# registers, which sit behind clock gates of their own.
set block [ord::get_db_block]
foreach macro [block_instances] {
    foreach pin {A_CLK B_CLK} {
        [$macro findITerm $pin] disconnect
    }
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -balance_levels {*}$tool_clock_tree_options

# macro clocks
# Each macro's clock pins take a buffer of their own, fed from the clock net into a clock gate that serves four
# or more of its read-data registers, so the macro is clocked a gate and a buffer ahead of them. Gates that sit
# higher in the tree are passed over, since a macro clocked far ahead widens the lane's spread of arrivals. The
# 16-bit macro has half the read-data registers, and in the second placement draw the three gates that served
# five of them each had eight loads, while the fourth served one. A macro for which no gate with room serves four
# takes one that serves two, and then one that serves one.
estimate_parasitics -placement
proc gate_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
foreach macro [block_instances] {
    set gates {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell ne $macro && [is_register $cell] && [[$load getMTerm] getName] eq "D"} {
                set gate [gate_behind [$cell findITerm CLK]]
                if {$gate ne {}} {
                    dict lappend gates [$gate getName] $cell
                }
            }
        }
    }
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the nearest gate with four or more of the macro's read-data registers, room under the fanout limit on its
    # clock net, and a clock within 0.1 ns of the latest such gate's
    foreach fewest {4 2 1} {
        set candidates {}
        set latest -1e9
        dict for {name cells} $gates {
            set gate [$block findInst $name]
            if {[llength $cells] < $fewest || [llength [[[$gate findITerm CLK] getNet] getITerms]] > 8} {
                continue
            }
            set arrival [lindex [clock_arrival [get_pins $name/CLK] [get_clocks clk] slow] 1]
            lassign [$gate getLocation] x y
            lappend candidates [list $gate $arrival [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set latest [expr {max($latest, $arrival)}]
        }
        if {[llength $candidates] > 0} {
            break
        }
    }
    set nearest {}
    set distance 1e12
    foreach candidate $candidates {
        lassign $candidate gate arrival d
        if {$arrival > $latest - 0.1 && $d < $distance} {
            set nearest $gate
            set distance $d
        }
    }
    if {$nearest eq {}} {
        error "[$macro getName]: no clock gate with room serves any of its read-data registers"
    }
    set feed [[$nearest findITerm CLK] getNet]
    foreach pin {A_CLK B_CLK} {
        [$macro findITerm $pin] connect $feed
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set row_y [expr {[microns [$box yMax]] + 6.0}]
    } else {
        set row_y [expr {[microns [$box yMin]] - 10.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins [$macro getName]/A_CLK] \
        [get_pins [$macro getName]/B_CLK]] -location [list [microns $pin_x] $row_y] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts [format "%s: clock from %s, %.0f um away, serving %d of its read-data registers" [$macro getName] \
        [$nearest getName] [microns $distance] [llength [dict get $gates [$nearest getName]]]]
}
