source flow/lib/flow.tcl

open_stage 4_pdn
source flow/$block/place.tcl
report_placed_timing 5_global_place
save_stage 5_global_place
write_layout 5_global_place
