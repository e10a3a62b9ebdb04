# abstract
# The routed block blocks each layer over its whole outline, less its supply pins on TopMetal1 and, on Metal4,
# a window at each signal pin in the band along the south edge that its own wires leave free. The top level
# reaches the pins through these windows.
write_abstract_lef -bloat_occupied_layers $results/$design.raw.lef
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

proc obstruction {layer left bottom right top} {
    format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" $layer $left $bottom $right $top
}

set supply_boxes {}
set pin_centers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
                    [microns [$box yMax]]]
            } else {
                lappend pin_centers [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            }
        }
    }
}

set lines {}
foreach layer $abstract_blocked_layers {
    if {$layer eq "TopMetal1"} {
        set supply_boxes [lsort -real -index 0 $supply_boxes]
        set low [tcl::mathfunc::min {*}[lmap box $supply_boxes {lindex $box 1}]]
        set high [tcl::mathfunc::max {*}[lmap box $supply_boxes {lindex $box 3}]]
        if {$low > 0} {
            lappend lines [obstruction $layer 0 0 $width $low]
        }
        if {$high < $height} {
            lappend lines [obstruction $layer 0 $high $width $height]
        }
        set x 0.0
        foreach box $supply_boxes {
            if {[lindex $box 0] > $x} {
                lappend lines [obstruction $layer $x $low [lindex $box 0] $high]
            }
            set x [lindex $box 2]
        }
        lappend lines [obstruction $layer $x $low $width $high]
        continue
    }
    if {$layer ne "Metal4"} {
        lappend lines [obstruction $layer 0 0 $width $height]
        continue
    }
    lappend lines [obstruction $layer 0 $pin_band $width $height]
    set x 0.0
    foreach center [lsort -real $pin_centers] {
        if {$center - $pin_reach > $x} {
            lappend lines [obstruction $layer $x 0 [expr {$center - $pin_reach}] $pin_band]
        }
        set x [expr {$center + $pin_reach}]
    }
    lappend lines [obstruction $layer $x 0 $width $pin_band]
}

set stream [open $results/$design.raw.lef]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no obstruction section in $results/$design.raw.lef"
}
set stream [open $results/$design.lef w]
puts -nonewline $stream [string range $text 0 $start]
puts $stream "  OBS"
puts $stream [join $lines "\n"]
puts -nonewline $stream [string range $text [expr {$end + 1}] end]
close $stream
file delete $results/$design.raw.lef
puts "abstract: [llength $lines] obstructions, [llength $pin_centers] signal pins open on Metal4"
