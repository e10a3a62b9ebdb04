source flow/lib/flow.tcl

# The leaves of each clock's free-running tree, with their room under the fanout limit and the slow-corner
# arrival at their sinks, against the median over the level's own flops, from the released top's parasitics.
set corners {slow fast}
set ::clock_tree_built 1
read_libraries
read_db $eco_start
read_constraints
file copy -force $eco_parasitics $results/released.spef
read_corner_parasitics $results/released.spef
set block [ord::get_db_block]

# the fail link registers, which the fail link's ports reach through buffers alone
set fail_link_registers {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match fail_valid [$bterm getName]] || [string match {fail_data*} [$bterm getName]]} {
        lappend nets [$bterm getNet]
    }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set fail_link_registers [$inst getName] 1
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

set stream [open $results/clock_leaves.txt w]
puts $stream "# clock\tleaf net\tdriver x um\tdriver y um\tloads\tkind\tslow arrival ns\tmedian ns"
foreach clock $eco_clocks {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered \
        -clock_pins] {
        set arrival [clock_arrival $pin [get_clocks $clock] slow]
        if {$arrival ne {}} {
            lappend arrivals [lindex $arrival 1]
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # the tree through buffers and inverters from the port, where each net that drives neither is a leaf
    set tree [list [$block findNet $clock]]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        set leaf 1
        set kind flops
        set loads 0
        set sink ""
        set driver ""
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getLocation]
                continue
            }
            incr loads
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                set leaf 0
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend tree [$output getNet]
                    }
                }
            } elseif {![is_register $inst]} {
                set kind other
            } elseif {[dict exists $fail_link_registers [$inst getName]]} {
                set kind fail_link
            } elseif {$sink eq ""} {
                set sink [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {!$leaf || $driver eq "" || $sink eq ""} {
            continue
        }
        set arrival [clock_arrival $sink [get_clocks $clock] slow]
        if {$arrival eq {}} {
            continue
        }
        puts $stream [join [list $clock [[lindex $tree $index] getName] [microns [lindex $driver 0]] \
            [microns [lindex $driver 1]] $loads $kind [lindex $arrival 1] $median] "\t"]
    }
}
puts "clock leaves: [llength $tree] tree nets of the last clock"
close $stream
