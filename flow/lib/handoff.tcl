source flow/lib/flow.tcl

# the top level's own views for chip integration, one corner a session
set timing_views 1
set ::clock_tree_built 1
open_stage 10_final
read_spef $results/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
