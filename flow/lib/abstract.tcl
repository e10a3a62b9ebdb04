source flow/lib/flow.tcl

# views for the level above, from the routed block and constraints without the slow corner's input drivers
set timing_views 1
set ::clock_tree_built 1
open_stage 10_final

# The kit's rules give the nominal interconnect alone. Sign-off takes 1.12 times its capacitance at the slow corner
# and 0.88 times at the fast one, so each view reads the hand-off parasitics with that factor in their capacitance unit.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set stream [open $results/handoff/${design}_nom.spef]
set parasitics [read $stream]
close $stream
if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)\s*$} $parasitics line value unit]} {
    error "no capacitance unit in $results/handoff/${design}_nom.spef"
}
set parasitics [string map [list $line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"] $parasitics]
set stream [open $results/abstract_$corner.spef w]
puts -nonewline $stream $parasitics
close $stream
unset parasitics
read_spef $results/abstract_$corner.spef
file delete $results/abstract_$corner.spef
report_clock_latency > $results/abstract_${corner}_latency.rpt

# A driving cell's delay would go into every arc of the view, so the constraints must leave the drivers out here.
write_sdc $results/abstract_$corner.sdc
set stream [open $results/abstract_$corner.sdc]
set drivers [regexp -all -line {^set_driving_cell } [read $stream]]
close $stream
if {$drivers > 0} {
    error "the constraints set $drivers driving cells in the timing views' session"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# the abstract, once
# The lane's abstract opens windows at its pins for the top's wires; the top's own hand-off abstract is plain.
if {$corner eq "slow"} {
    if {[info exists ::env(FLOW_PLAIN_ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $results/$design.lef
    } else {
        source flow/lib/abstract_lef.tcl
    }
}
