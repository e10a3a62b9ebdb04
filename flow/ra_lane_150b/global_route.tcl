# The lane's own global route stage, which routes the repairs incrementally. The shared stage keeps the full
# second route, since the earlier releases' layouts are built with it.
source flow/lib/flow.tcl

set corners {slow fast}
set ::clock_tree_built 1
open_stage 7_clock

# diodes at the ports of hardened blocks, whose abstracts hold no antenna values
source flow/$block/route.tcl
global_connect
detailed_placement

# global route
# An overflow stops the stage here, with the congestion report written. The tool's options keep the routes on
# the tracks of every layer, so that a crowded floorplan shows here.
global_route -congestion_iterations 100 -congestion_report_file $results/8_global_route.congestion.rpt -verbose \
    {*}$tool_global_route_options
report_placed_timing 8_global_route_first {estimate_parasitics -global_routing}

# repair on the global routes
# The repairs are routed incrementally, so that the nets that they leave alone keep their first routes. A second
# global route of every net, after the repair, took the lane from +0.06 ns to -0.27 ns, since it moved critical
# nets by more than the repair gained.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $results/8_global_route.congestion.rpt -verbose \
    {*}$tool_global_route_options
write_congestion_map $results/8_global_route.congestion.txt

# antennas
repair_antennas $diode_cell -ratio_margin 10
check_antennas -report_file $results/8_global_route.antenna.rpt

# Filler cells go in before detailed routing; the kit's decap cells break the Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_placed_timing 8_global_route {estimate_parasitics -global_routing}
report_clock_tree 8_global_route
save_stage 8_global_route
write_def $results/8_global_route.def
