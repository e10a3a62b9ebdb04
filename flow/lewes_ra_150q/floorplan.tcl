# outline
# The chip's slot fixes the outline: 1,728.00 x 2,457.00 um, 650 rows. The lanes stand in two rows of two at
# release 1.5's lane pitch, with its channel between them and beside them, which sets the width; the spine lies
# between the rows.
set site_width 0.48
set row_height 3.78
set die_width 1728.00
set die_height 2457.00
set strap_pitch 50.0
set edge_margin 10.0
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set lanes [instances_of ra_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_pitch [expr {ceil($lane_width / $strap_pitch) * $strap_pitch}]
set channel [expr {$lane_pitch - $lane_width}]
set side_margin $channel
if {abs([snap [expr {2 * $lane_pitch + $channel}] $site_width] - $die_width) > 0.001} {
    error [format "two lanes at a pitch of %.2f um with %.2f um channels do not fill the slot's %.2f um" \
        $lane_pitch $channel $die_width]
}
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
# Lanes 0 and 1 stand against the north edge, R0, with their pins on their south edge. Lanes 2 and 3 stand
# against the south edge, turned MX, with their pins on their north edge. Lane 0 stands over lane 2, and every
# pin edge faces the spine.
# Each pin edge stands 0.8 um inside the lane from a line of the router's gcell grid, which has a pitch of 15
# Metal2 tracks from the die's origin, so that the pins lie in gcells of the spine that are almost wholly open.
# With a north lane's edge 0.1 um below a line, its pins lay in gcells that the lane covers, and the global route
# counted too few tracks into them. Each row then stands about 10 um from its edge of the die.
set gcell [expr {15 * $site_width}]
set north_edge [expr {round(($die_height - $edge_margin - $lane_height) / $gcell) * $gcell - 0.8}]
set north_y $north_edge
set south_edge [expr {round(($edge_margin + $lane_height) / $gcell) * $gcell + 0.8}]
set south_y [expr {$south_edge - $lane_height}]
foreach lane $lanes index {0 1 2 3} {
    set x [expr {$side_margin + ($index % 2) * $lane_pitch}]
    if {$index < 2} {
        place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$lane getName] -location [list $x $south_y] -orientation MX -exact
    }
    $lane setPlacementStatus FIRM
}
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top $north_y

# fail buffer
# The three buffer macros stand in the spine's middle band toward the east edge, where the fail link enters,
# and clear of the strips along the lanes' pin edges. The lower two are a pair, MX under R0, whose pins face one
# channel of 100 um, which carries both macros' registers and their buses out at both ends (at 80 um its west
# mouth overflowed in the first trial); the third stands over the pair, turned MX, with its pins facing north. The stack is centred in the
# spine, so that the strips along both rows' pin edges are equally deep.
set buffers [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_channel 100.0
set buffer_gap 10.0
set buffer_east_margin 40.0
set stack_height [expr {3 * $buffer_height + $buffer_channel + $buffer_gap}]
set buffer_x [snap [expr {$die_width - $margin_x - $buffer_east_margin - $buffer_width}] $site_width]

# Each pin edge stands 0.8 um above a line of the router's gcell grid, for the same reason.
proc pin_edge_at {y} {
    expr {floor(($y - 0.8) / $::gcell) * $::gcell + 0.8}
}
set stack_bottom [expr {($spine_bottom + $spine_top) / 2 - $stack_height / 2}]
set lower_edge [pin_edge_at [expr {$stack_bottom + $buffer_height}]]
set upper_edge [pin_edge_at [expr {$lower_edge + $buffer_channel + $gcell / 2}]]
set third_edge [pin_edge_at [expr {$upper_edge + 2 * $buffer_height + $buffer_gap + $gcell / 2}]]
foreach buffer $buffers y [list [expr {$lower_edge - $buffer_height}] $upper_edge \
        [expr {$third_edge - $buffer_height}]] orientation {MX R0 MX} {
    place_macro -macro_name [$buffer getName] -location [list $buffer_x $y] -orientation $orientation -exact
    $buffer setPlacementStatus FIRM
}

# macro keep-outs
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The rows north of the north lanes and south of the south lanes hold no cells: the supply rails run along the
# north margin, and the south margin matches it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_top [database_units [expr {$north_y + $lane_height}]]
set lane_bottom [database_units $south_y]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $lane_top || [[$row getBBox] yMax] <= $lane_bottom} {
        odb::dbRow_destroy $row
    }
}

# margins and channel
# The margins beside the lanes and the channel between them hold no logic: in the first trial the placer filled
# their rows, and the nets of those cells overflowed the 23 um between lane and die edge. Only the west margin
# beside the south row, where the core clock and reset climb from the southwest corner, keeps 10% of its rows for
# their port buffers and repeaters.
set lane_boxes [lmap lane $lanes { $lane getBBox }]
set side_gaps {}
foreach row_lanes [list [lrange $lane_boxes 0 1] [lrange $lane_boxes 2 3]] row {north south} {
    lassign $row_lanes west east
    set bottom [microns [$west yMin]]
    set top [microns [$west yMax]]
    lappend side_gaps [list $row west [microns [$core xMin]] $bottom [microns [$west xMin]] $top]
    lappend side_gaps [list $row channel [microns [$west xMax]] $bottom [microns [$east xMin]] $top]
    lappend side_gaps [list $row east [microns [$east xMax]] $bottom [microns [$core xMax]] $top]
}
foreach gap $side_gaps {
    lassign $gap row side x_min y_min x_max y_max
    if {$row eq "south" && $side eq "west"} {
        create_blockage -region [list $x_min $y_min $x_max $y_max] -max_density 10
    } else {
        create_blockage -region [list $x_min $y_min $x_max $y_max]
    }
}

# lane pin bands
# Every lane link meets its lane at the pins along the lane's pin edge, and the links of the west lanes run
# along the strips to the east. Cells may fill no more than 30% of the 25 um in front of each lane's pins.
foreach lane $lanes {
    set box [$lane getBBox]
    if {[$lane getOrient] eq "MX"} {
        set edge [microns [$box yMax]]
        set band [list $edge [expr {$edge + 25.0}]]
    } else {
        set edge [microns [$box yMin]]
        set band [list [expr {$edge - 25.0}] $edge]
    }
    create_blockage -region [list [microns [$box xMin]] [lindex $band 0] [microns [$box xMax]] [lindex $band 1]] \
        -max_density 30
}

# buffer registers
# The registers that read the buffer macros and write them are held to a strip along their pins, filled to 30%.
foreach buffer $buffers {
    hold_at_pins $buffer $halo 0.3
}

# the spine: its height, the strips along both rows' pin edges, and its starting utilization over the spine's
# core less the buffer macros
set spine_height [expr {$spine_top - $spine_bottom}]
set south_strip [expr {[microns [[[lindex $buffers 0] getBBox] yMin]] - $spine_bottom}]
set north_strip [expr {$spine_top - [microns [[[lindex $buffers 2] getBBox] yMax]]}]
set spine_area [expr {($die_width - 2 * $margin_x) * $spine_height - [llength $buffers] * $buffer_width * $buffer_height}]
puts [format "channels and margins %.2f um" $channel]
puts [format "die %.2f x %.2f um, lanes %.2f x %.2f um, spine %.2f um high, strips %.2f um (south) and %.2f um\
    (north), spine utilization %.1f%%" $die_width $die_height $lane_width $lane_height $spine_height \
    $south_strip $north_strip [expr {100 * [scan_cell_area] / $spine_area}]]

# pins
# The core clock and reset enter at the southwest corner, where the chip's clock root lies, and the tap and test
# pins lie higher on the west edge, within the spine's span. The fail link, kill events and result stream leave
# on the east edge within the spine's span, the fail link level with the buffer stack. The order on each edge is
# release 1.5's.
set pin_layer Metal3
set pin_pitch 1.26
set group_gap 5.04
set y [expr {$margin_y + 2 * $row_height}]
place_pin_column {clk rst_n} $pin_layer 0 $y $pin_pitch
set west_groups [list \
    {tck trst_n tap_tms tap_tdi tap_tdo} \
    [concat scan_en test_mode [bus scan_in 9] [bus scan_out 9]]]
set y [snap [expr {($spine_bottom + $spine_top) / 2}] $pin_pitch]
foreach pins $west_groups {
    set y [expr {[place_pin_column $pins $pin_layer 0 $y $pin_pitch] - $pin_pitch + $group_gap}]
}

set east_groups [list \
    [concat fail_valid fail_ready [bus fail_data 96]] \
    [concat kill_valid [bus kill_device 10]] \
    [concat host_clk host_rst_n res_valid res_ready [bus res_data 64]]]
set y [snap [expr {$stack_bottom + $buffer_height}] $pin_pitch]
foreach pins $east_groups {
    set y [expr {[place_pin_column $pins $pin_layer $die_width $y $pin_pitch] - $pin_pitch + $group_gap}]
}
