# global placement
# Density is left near the starting utilization, so the cells spread into the south band and the column and
# leave the channel mouths open.
global_placement -timing_driven -density 0.58 -pad_left 1 -pad_right 1 -random_seed $placement_seed

# scan chains by location
source flow/lib/stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# electrical repair
# The scan enable reaches every scan flop and clock gate, but the functional mode holds it by case analysis,
# which would leave its net unbuffered. It is released for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable]

# spare cells
# Spare groups for metal-only changes stand in the south band and the east column only, clear of the macro
# channels and their register strips, with one in every window of 200 um at least. Repair and the tree added
# 13% of the lane's logic cells after global placement in the grade's first build, so the count allows for 20%.
source flow/lib/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set clearance 10.0
set macro_south [microns [$core yMax]]
set macro_east [microns [$core xMin]]
foreach macro [block_instances] {
    set macro_south [expr {min($macro_south, [microns [[$macro getBBox] yMin]])}]
    set macro_east [expr {max($macro_east, [microns [[$macro getBBox] xMax]])}]
}
set band_top [expr {$macro_south - $clearance}]
add_spares [list \
    [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $band_top] \
    [list [expr {$macro_east + $clearance}] $band_top [microns [$core xMax]] [microns [$core yMax]]]] \
    200.0 0.016 1.2
