source flow/lib/flow.tcl

open_stage 3_scan
source flow/$block/pdn.tcl

# every supply pin on its net, and each net joined to its pins
check_supplies floorplan
save_stage 4_pdn
