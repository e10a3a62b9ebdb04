# outline
# Four lanes stand in a row along the north edge. The channels between them, and the margins beside them, are
# as wide as makes the lane pitch a whole number of supply strap pitches, at most 40 um, so that one pair of
# straps runs down the middle of each. The spine below them is as high as makes the top level's cells, as the
# scan swap will leave them, fill 45% of its core less the buffer macros.
set site_width 0.48
set row_height 3.78
set spine_utilization 0.45
set strap_pitch 50.0
set north_margin 10.0
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set lanes [instances_of ra_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_pitch [expr {ceil($lane_width / $strap_pitch) * $strap_pitch}]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel > 40.0} {
    error [format "channels of %.2f um are wider than 40 um" $channel]
}
set side_margin $channel

set buffers [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set die_width [snap [expr {[llength $lanes] * $lane_pitch + $channel}] $site_width]
set core_width [expr {$die_width - 2 * $margin_x}]
set cell_area [scan_cell_area]
set spine_height [expr {($cell_area / $spine_utilization + [llength $buffers] * $buffer_width * $buffer_height) \
    / $core_width}]
set die_height [expr {ceil(($margin_y + $spine_height + $lane_height + $north_margin) / $row_height) * $row_height}]
puts [format "top cells %.0f um2, spine %.2f um high at %.0f%%" $cell_area $spine_height [expr {100 * $spine_utilization}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layers

# lanes
# Lane k serves the devices whose two lowest bits are k, and lane 0 stands west. Their pins face the spine.
# The pin edge stands 0.8 um below a line of the router's gcell grid, which has a pitch of 15 Metal2 tracks from
# the die's origin, so that the 0.72 um pins lie wholly in gcells of the spine that are almost wholly open. With
# the edge 0.46 um below a line, the pins reached into gcells that the lanes cover, and the global route counted
# 352 tracks for the 374 nets into the lanes.
set gcell [expr {15 * $site_width}]
set lane_y [expr {round(($die_height - $north_margin - $lane_height) / $gcell) * $gcell - 0.8}]
set x $side_margin
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    set x [expr {$x + $lane_width + $channel}]
}

# fail buffer
# The three buffer macros lie side by side on the south edge, turned MX so that their pins face north to the
# distributor, which sits at the middle of the die.
set buffer_gap 10.0
set row_width [expr {[llength $buffers] * $buffer_width + ([llength $buffers] - 1) * $buffer_gap}]
set x [snap [expr {$die_width / 2 - $row_width / 2}] $site_width]

# The pin edge stands 0.8 um above a line of the router's gcell grid, which has a pitch of 15 Metal2 tracks
# from the die's origin, so that the gcells that hold the pins are almost wholly open. With the edge in the
# middle of a gcell, the router counts only the open part of that gcell for the pins' wires, and the vertical
# tracks there ran short.
set pin_edge [expr {ceil(($margin_y + $buffer_height) / $gcell) * $gcell + 0.8}]
set buffer_y [expr {$pin_edge - $buffer_height}]
foreach buffer $buffers {
    place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation MX -exact
    $buffer setPlacementStatus FIRM
    set x [expr {$x + $buffer_width + $buffer_gap}]
}

# macro keep-outs
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The rows north of the lanes hold no cells, since the supply rails run along the north margin there.
set block [ord::get_db_block]
set lane_top [database_units [expr {$lane_y + $lane_height}]]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $lane_top} {
        odb::dbRow_destroy $row
    }
}

# lane pin bands
# Every lane link meets its lane at the pins along the lane's south edge, and the links of the outer lanes run
# along under the inner lanes to reach them. The registers at the pins held the rows under the lanes half full,
# and the tracks there ran out, so cells may fill no more than 30% of the 25 um under each lane.
foreach lane $lanes {
    set box [$lane getBBox]
    set bottom [microns [$box yMin]]
    create_blockage -region [list [microns [$box xMin]] [expr {$bottom - 25.0}] [microns [$box xMax]] $bottom] \
        -max_density 30
}

# channels and margins
# The spine is filled to 45%, and the placer spilled 734 cells into the channels and margins beside the lanes,
# whose 411 nets crossed the line of the lanes' pin edge where the router counted 355 tracks. They hold no cells.
set core [$block getCoreArea]
set edges [list [microns [$core xMin]]]
foreach lane $lanes {
    set box [$lane getBBox]
    lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges [microns [$core xMax]]
foreach {west east} $edges {
    create_blockage -region [list $west $lane_y $east [microns [$core yMax]]]
}

# buffer registers
# The registers that read the buffer macros and write them are held to a strip along their pins. The strip
# is also the way along the 2.1 mm row of macros for the buses between the macros, the ingress at the east edge
# and the distributor in the middle, and the spine has room to spare, so the registers fill 30% of it. Filled
# to half, the strip was five rows high and its horizontal tracks ran out.
foreach buffer $buffers {
    hold_at_pins $buffer $halo 0.3
}

set spine_height [expr {$lane_y - $margin_y}]
puts [format "channels and margins %.2f um" $channel]
set spine_area [expr {($die_width - 2 * $margin_x) * $spine_height - [llength $buffers] * $buffer_width * $buffer_height}]
puts [format "die %.2f x %.2f um, lanes %.2f x %.2f um, spine %.2f um high, spine utilization %.1f%%" \
    $die_width $die_height $lane_width $lane_height $spine_height [expr {100 * [scan_cell_area] / $spine_area}]]

# pins
# The core clock and reset enter at the southwest corner, where the chip's clock root lies, with the tap and
# test pins above them on the west edge. The fail link, kill events and result stream leave on the east edge,
# beside the spine.
set pin_layer Metal3
set pin_pitch 1.26
set group_gap 5.04
set y [expr {$margin_y + 2 * $row_height}]
set west_groups [list \
    {clk rst_n} \
    {tck trst_n tap_tms tap_tdi tap_tdo} \
    [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9]]]
foreach pins $west_groups {
    set y [expr {[place_pin_column $pins $pin_layer 0 $y $pin_pitch] - $pin_pitch + $group_gap}]
}

set y [expr {$margin_y + 2 * $row_height}]
set east_groups [list \
    [concat fail_valid fail_ready [bus fail_data 96]] \
    [concat kill_valid [bus kill_device 10]] \
    [concat host_clk host_rst_n res_valid res_ready [bus res_data 64]]]
foreach pins $east_groups {
    set y [expr {[place_pin_column $pins $pin_layer $die_width $y $pin_pitch] - $pin_pitch + $group_gap}]
}
