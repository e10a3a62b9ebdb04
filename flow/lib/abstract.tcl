source flow/lib/flow.tcl

# views for the level above, from the routed block and constraints without the slow corner's input drivers
set timing_views 1
set ::clock_tree_built 1
open_stage 10_final
read_spef $results/final.spef
report_clock_latency > $results/abstract_${corner}_latency.rpt
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# the abstract, once
if {$corner eq "slow"} {
    source flow/lib/abstract_lef.tcl
}
