source flow/lib/flow.tcl

# checks, views and timing of the changed top
set corners {slow fast}
set ::clock_tree_built 1
open_stage 12_spare_route

check_placement -verbose
check_supplies
check_antennas -report_file $results/final.antenna.rpt

save_stage 13_final
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_placed_timing final {}
report_clock_tree final
