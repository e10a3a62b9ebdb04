source flow/lib/flow.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage 9_detail_route

# extracted parasitics of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_detail_route.spef
read_spef $results/9_detail_route.spef
report_placed_timing 9_detail_route {}

# last repairs on the routed layout
source flow/$block/eco.tcl

# checks of the finished layout
check_placement -verbose
check_supplies
check_antennas -report_file $results/final.antenna.rpt

# The layout is written before extraction, which drops the router's patches.
save_stage 10_final
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_placed_timing final {}
report_clock_tree final
