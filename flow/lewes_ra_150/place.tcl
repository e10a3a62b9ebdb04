# global placement
# The spine holds the top level's logic at about a third of its area; a low density keeps the distributor
# spread under the lanes' pins rather than packed at mid-die.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# scan chains by location
source flow/lib/stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# electrical repair
# The scan enable reaches every scan flop and clock gate, but the functional mode holds it by case analysis,
# which would leave its net unbuffered. It is released for the repair. Spine wires run up to 3 mm, and they
# are cut into repeated pieces of 0.5 mm.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
set_case_analysis 0 [get_ports $scan_enable]

# spare cells
# Spare groups for metal-only changes stand in the spine only: below the lanes and the bands under their pins,
# and clear of the buffer macros and their register strip, with one in every window of 200 um at least.
# Repair and the tree added 4% of the top's logic cells after global placement in release 1.0, and 13% in the
# lane, so the count allows for 20%.
source flow/lib/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set clearance 10.0
set spine_top [microns [$core yMax]]
foreach lane [instances_of ra_lane] {
    set spine_top [expr {min($spine_top, [microns [[$lane getBBox] yMin]])}]
}
foreach blockage [$block getBlockages] {
    set spine_top [expr {min($spine_top, [microns [[$blockage getBBox] yMin]])}]
}
set buffer_west [microns [$core xMax]]
set buffer_east [microns [$core xMin]]
set buffer_top [microns [$core yMin]]
foreach buffer [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    set box [$buffer getBBox]
    set buffer_west [expr {min($buffer_west, [microns [$box xMin]] - $clearance)}]
    set buffer_east [expr {max($buffer_east, [microns [$box xMax]] + $clearance)}]
    set buffer_top [expr {max($buffer_top, [microns [$box yMax]] + $clearance)}]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set buffer_top [expr {max($buffer_top, [microns [$box yMax]] + $clearance)}]
    }
}
add_spares [list \
    [list [microns [$core xMin]] [microns [$core yMin]] $buffer_west $spine_top] \
    [list $buffer_east [microns [$core yMin]] [microns [$core xMax]] $spine_top] \
    [list $buffer_west $buffer_top $buffer_east $spine_top]] \
    200.0 0.016 1.2
