source flow/lib/flow.tcl

open_stage 5_global_place

# legal sites, then timing repair on the legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_supplies

report_placed_timing 6_detail_place
save_stage 6_detail_place
write_layout 6_detail_place
