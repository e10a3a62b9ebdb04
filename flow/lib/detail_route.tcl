source flow/lib/flow.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage 8_global_route

detailed_route -output_drc $results/9_detail_route.drc.rpt -verbose 1
check_antennas -report_file $results/9_detail_route.antenna.rpt
save_stage 9_detail_route
