source flow/lib/flow.tcl

set corners {slow fast}
open_stage 6_detail_place
source flow/$block/clock.tcl

# Behind the tree the constraints propagate the clocks and count the port budgets from the registers' mean
# clock arrival, so they are read again before the repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 7_clock

# timing repair on the tree
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
check_supplies

report_placed_timing 7_clock
save_stage 7_clock
write_layout 7_clock
