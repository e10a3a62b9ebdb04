source flow/lib/flow.tcl

# The router wires the nets that the ECO opened and keeps the rest of the released wiring.
set corners {slow fast}
set ::clock_tree_built 1
open_stage 11_eco

detailed_route -output_drc $results/12_eco_route.drc.rpt -verbose 1
check_antennas -report_file $results/12_eco_route.antenna.rpt
filler_placement $fill_cells
global_connect
save_stage 12_eco_route
