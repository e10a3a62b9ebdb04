# global placement
# The spine holds the top level's logic at about 45% of its core less the buffer macros, so the density is set
# above that, with room for repair and the tree.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# scan chains by location
source flow/lib/stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# electrical repair
# The scan enable reaches every scan flop and clock gate, but the functional mode holds it by case analysis,
# which would leave its net unbuffered. It is released for the repair. Wires are cut into repeated pieces of
# 0.5 mm.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
set_case_analysis 0 [get_ports $scan_enable]

# spare cells
# Spare groups for metal-only changes stand in the spine only: between the bands in front of the two rows' pins,
# and clear of the buffer macros and their register strips, with one in every window of 200 um at least.
source flow/lib/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set clearance 10.0
set spine_low [microns [$core yMin]]
set spine_high [microns [$core yMax]]
foreach lane [instances_of ra_lane] {
    set box [$lane getBBox]
    if {[$lane getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [microns [$box yMin]])}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box yMin]] >= $spine_low && [microns [$box yMax]] <= ($spine_low + $spine_high) / 2} {
        set spine_low [expr {max($spine_low, [microns [$box yMax]])}]
    } elseif {[microns [$box yMax]] <= $spine_high && [microns [$box yMin]] >= ($spine_low + $spine_high) / 2} {
        set spine_high [expr {min($spine_high, [microns [$box yMin]])}]
    }
}
set buffer_west [microns [$core xMax]]
set buffer_east [microns [$core xMin]]
set buffer_low [microns [$core yMax]]
set buffer_high [microns [$core yMin]]
foreach buffer [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    set box [$buffer getBBox]
    set buffer_west [expr {min($buffer_west, [microns [$box xMin]] - $clearance)}]
    set buffer_east [expr {max($buffer_east, [microns [$box xMax]] + $clearance)}]
    set buffer_low [expr {min($buffer_low, [microns [$box yMin]] - $clearance)}]
    set buffer_high [expr {max($buffer_high, [microns [$box yMax]] + $clearance)}]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set buffer_low [expr {min($buffer_low, [microns [$box yMin]] - $clearance)}]
        set buffer_high [expr {max($buffer_high, [microns [$box yMax]] + $clearance)}]
    }
}
add_spares [list \
    [list [microns [$core xMin]] $spine_low $buffer_west $spine_high] \
    [list $buffer_west $spine_low $buffer_east $buffer_low] \
    [list $buffer_west $buffer_high $buffer_east $spine_high]] \
    200.0 0.016 1.2
