# outline
# The core is the 32-bit macros' width and a column for the channel buses, and tall enough that the cells, as the
# scan swap will leave them, fill 54% of the core less the macro footprints.
set site_width 0.48
set row_height 3.78
set column_width 100.0
set utilization 0.54
set margin_x [expr {20 * $site_width}]
set margin_y $row_height

set pair [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set narrow [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set macros [concat $pair $narrow]
set macro_master [[lindex $pair 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set narrow_height [microns [[[lindex $narrow 0] getMaster] getHeight]]

set cell_area [scan_cell_area]
set core_width [snap [expr {$macro_width + $column_width}] $site_width]
set core_height [snap [expr {($cell_area / $utilization + [block_area]) / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "lane outline %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, starting utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area \
    [expr {100 * $cell_area / ($core_width * $core_height - [block_area])}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layers

# macro stack
# The 32-bit pair fills the north of the core, the upper macro R0 and the lower one MX, so both rows of pins face
# the channel between them. The 16-bit macro stands under the pair against the west edge, R0, with its pins
# facing the south band, where the pipeline lies.
set channel 80.0
set back_gap 5.0
set halo 5.0
set core_top [expr {$margin_y + $core_height}]
set pair_height [expr {2 * $macro_height + $channel}]
set south_band [expr {$core_height - $pair_height - $back_gap - $narrow_height}]
if {$south_band < 10 * $row_height} {
    error [format "the macro stack leaves a south band of %.2f um, less than ten rows" $south_band]
}
puts [format "south band %.2f um high" $south_band]
lassign $pair upper lower
set upper_y [expr {$core_top - $macro_height}]
set lower_y [expr {$upper_y - $channel - $macro_height}]
set narrow_y [expr {$lower_y - $back_gap - $narrow_height}]
place_macro -macro_name [$upper getName] -location [list $margin_x $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $margin_x $lower_y] -orientation MX -exact
place_macro -macro_name [[lindex $narrow 0] getName] -location [list $margin_x $narrow_y] -orientation R0 -exact
foreach macro $macros {
    $macro setPlacementStatus FIRM
}

# macro keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# channel registers
# The read-data registers take a macro's outputs with no logic in front, and the write registers drive its
# inputs. Each macro's registers are held by a region to a strip of rows along its pins, filled to about half,
# which leaves the middle of the channel to other logic.
foreach macro $macros {
    hold_at_pins $macro $halo 0.5
}

# pins
# Every port sits on the south edge, grouped by interface, with the clock in the middle where the top level's
# tree taps it. Test and reset controls and the input link lie west of it, the kill and result links east.
set pin_layer Metal4
set pin_pitch 2.4
set group_gap 19.2
set center [expr {floor($die_width / 2 / $site_width) * $site_width}]
place_pin -pin_name clk -layer $pin_layer -location [list $center 0] -force_to_die_boundary

set west_groups [list \
    [concat in_valid [bus in_data 40] in_credit] \
    [concat [bus scan_in 2] [bus scan_out 2] scan_en test_mode rst_n mbist_start mbist_done mbist_fail idle]]
set x [expr {$center - $group_gap}]
foreach pins $west_groups {
    set start [expr {$x - ([llength $pins] - 1) * $pin_pitch}]
    place_pin_row $pins $pin_layer $start 0 $pin_pitch
    set x [expr {$start - $group_gap}]
}

set east_groups [list \
    [concat kill_valid kill_set [bus kill_index 8] kill_credit] \
    [concat res_valid [bus res_data 64] res_credit]]
set x [expr {$center + $group_gap}]
foreach pins $east_groups {
    set x [expr {[place_pin_row $pins $pin_layer $x 0 $pin_pitch] - $pin_pitch + $group_gap}]
}

# lane clock gate
# The gate that the RTL instantiates sits on the clock port's net ahead of all others, so it is the gate there
# whose output has the most loads. It stands in the first row right above the clock pin, so that the top
# level's tap and the lane's tree start at one point.
set block [ord::get_db_block]
set first_row {}
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [database_units $margin_y]} {
        set first_row $row
    }
}
set gate {}
set most 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set loads [llength [[[$cell findITerm GCLK] getNet] getITerms]]
    if {$loads > $most} {
        set gate $cell
        set most $loads
    }
}
set width [microns [[$gate getMaster] getWidth]]
set x [expr {$margin_x + round(($center - $width / 2 - $margin_x) / $site_width) * $site_width}]
$gate setOrient [$first_row getOrient]
$gate setLocation [database_units $x] [database_units $margin_y]
$gate setPlacementStatus FIRM
puts [format "lane clock gate %s, %d loads, at %.2f %.2f um" [$gate getName] [expr {$most - 1}] $x $margin_y]

# pin band
# The top level reaches the Metal4 pins from the south edge. A band along that edge carries none of the lane's
# own wires but for each pin's own track, so that the lane's abstract can leave the band open to the top level.
set band $pin_band
set reach $pin_reach
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] \
        [database_units $band]
}
set centers {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
}
set x [$die xMin]
foreach center [lsort -integer $centers] {
    if {$center - [database_units $reach] > $x} {
        odb::dbObstruction_create $block [$tech findLayer Metal4] $x [$die yMin] \
            [expr {$center - [database_units $reach]}] [database_units $band]
    }
    set x [expr {$center + [database_units $reach]}]
}
odb::dbObstruction_create $block [$tech findLayer Metal4] $x [$die yMin] [$die xMax] [database_units $band]

# write registers
# The registers that drive the macros' data pins are the merge loop's last stage (context_4). They leave the
# strips and stand with the merge logic, since their wires to the data pins have most of a period to spare. So do
# the write-address registers (index_4), which drive all three macros and the bypass compare.
set block [ord::get_db_block]
foreach macro $macros {
    set group [$block findGroup "[$macro getName]_pins"]
    set freed 0
    foreach cell [$group getInsts] {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $macro && [regexp {^B_(DIN|ADDR)} [[$load getMTerm] getName]]} {
                    $group removeInst $cell
                    incr freed
                    break
                }
            }
        }
    }
    puts "[$macro getName]: $freed write registers left free"
}
