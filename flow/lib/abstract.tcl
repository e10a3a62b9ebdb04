source flow/lib/flow.tcl

# views for the level above, from the routed block and constraints without the slow corner's input drivers
set timing_views 1
set ::clock_tree_built 1
open_stage 10_final
read_spef $results/final.spef
report_clock_latency > $results/abstract_${corner}_latency.rpt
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
