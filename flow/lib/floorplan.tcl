source flow/lib/flow.tcl

open_netlist
source flow/$block/floorplan.tcl
save_stage 2_floorplan
