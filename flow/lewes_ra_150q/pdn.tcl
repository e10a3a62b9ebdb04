# supply nets
# The buffer macros' periphery and array supplies and the lanes' pins share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The supply enters at five taps a rail on two TopMetal2 rails along the north edge, VDD's north of VSS's. From
# there the current runs south to the spine and the south row on upright straps: the lanes' TopMetal1 straps,
# 4 um wide at a pitch of 50 um, the top level's TopMetal1 trunks under them in the spine and in the channels and
# margins, and upright TopMetal2 straps, 8 um wide, drawn below over every one of them. Metal1 rails feed the
# spine's cells from the trunks. No TopMetal2 strap crosses the die, since it would cross the upright straps of
# the other net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [microns [$core xMin]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set lanes [instances_of ra_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_x [microns [[[lindex $lanes 0] getBBox] xMin]]
foreach net_name {VDD VSS} {
    set centers {}
    foreach mpin [[$lane_master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend centers [expr {$lane_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        }
    }
    set lane_strap_center($net_name) [tcl::mathfunc::min {*}$centers]
}
set strap_pitch 50.0
set trunk_width 4.0
set trunk_gap [expr {$strap_pitch / 2 - $trunk_width}]
set trunk_offset [expr {fmod($lane_strap_center(VDD) - $core_x, $strap_pitch)}]
if {abs(fmod($lane_strap_center(VSS) - $lane_strap_center(VDD) + $strap_pitch, $strap_pitch) - $strap_pitch / 2) > 0.01} {
    error "the lanes' VSS straps do not lie halfway between their VDD straps"
}
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set upright_width 8.0

# pdngen first lays the upright TopMetal2 straps itself, with the layer taken as upright for the build alone, so
# that it sees the lanes, the spine's trunks and the south row joined. Where it finds a part of the grid cut off,
# it lays straps of its own to join it, which would cross the other net's straps. The straps are then drawn
# again below, with the rails, to their ends on each net.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_gap -pitch $strap_pitch \
    -offset $trunk_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $upright_width \
    -spacing [expr {$strap_pitch / 2 - $upright_width}] -pitch $strap_pitch \
    -offset [expr {$trunk_offset - ($upright_width - $trunk_width) / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# Each lane presents its grid on TopMetal1, and the straps above join it.
define_pdn_grid -name lane -macro -cells ra_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# buffer macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and join the TopMetal1 trunks above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo 0.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

set tm2_direction [$tm2 getDirection]
$tm2 setDirection VERTICAL
set status [catch {pdngen} message]
$tm2 setDirection $tm2_direction
if {$status} {
    error $message
}

# pdngen's TopMetal2 straps and their vias are taken out, to be drawn again
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[$via getTopLayer] eq $tm2} {
                    odb::dbSBox_destroy $wire
                }
            } elseif {[$wire getTechLayer] eq $tm2} {
                odb::dbSBox_destroy $wire
                incr removed
            }
        }
    }
}
puts "pdngen's TopMetal2 straps taken out: $removed"

# the TopMetal1 supply shapes of a net, lanes' pins and the top level's trunks, as boxes in database units
proc lane_pin_boxes {lane net_name layer} {
    set box [$lane getBBox]
    set height [[$lane getMaster] getHeight]
    set found {}
    foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} {
                continue
            }
            if {[$lane getOrient] eq "MX"} {
                set bottom [expr {[$box yMin] + $height - [$shape yMax]}]
                set top [expr {[$box yMin] + $height - [$shape yMin]}]
            } elseif {[$lane getOrient] eq "R0"} {
                set bottom [expr {[$box yMin] + [$shape yMin]}]
                set top [expr {[$box yMin] + [$shape yMax]}]
            } else {
                error "[$lane getName] turned [$lane getOrient]"
            }
            lappend found [list [expr {[$box xMin] + [$shape xMin]}] $bottom [expr {[$box xMin] + [$shape xMax]}] $top]
        }
    }
    return $found
}
proc trunk_boxes {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getDY] > [$wire getDX]} {
                lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $found
}

# lane joints
# The top level's TopMetal1 trunks stop at the lanes' edges, where the lanes' straps begin: at a north lane's
# south edge and at a south lane's north edge. A short piece of strap over each joint makes the two overlap.
set joints 0
foreach lane $lanes {
    set box [$lane getBBox]
    set mirrored [expr {[$lane getOrient] eq "MX"}]
    set edge [expr {$mirrored ? [$box yMax] : [$box yMin]}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set joint_wire [odb::dbSWire_create $net ROUTED]
        set trunks [trunk_boxes $net $tm1]
        foreach pin [lane_pin_boxes $lane $net_name $tm1] {
            lassign $pin left bottom right top
            if {($mirrored && $top != $edge) || (!$mirrored && $bottom != $edge)} {
                continue
            }
            set reach {}
            foreach trunk $trunks {
                lassign $trunk x_min y_min x_max y_max
                if {$x_min > $left || $x_max < $right} {
                    continue
                }
                if {$mirrored && $y_min >= $edge && $y_min < $edge + [database_units 20.0]} {
                    lappend reach $y_min
                } elseif {!$mirrored && $y_max <= $edge && $y_max > $edge - [database_units 20.0]} {
                    lappend reach $y_max
                }
            }
            if {[llength $reach] == 0} {
                continue
            }
            if {$mirrored} {
                odb::dbSBox_create $joint_wire $tm1 $left [expr {$edge - [database_units 1.0]}] $right \
                    [tcl::mathfunc::min {*}$reach] STRIPE
            } else {
                odb::dbSBox_create $joint_wire $tm1 $left [tcl::mathfunc::max {*}$reach] $right \
                    [expr {$edge + [database_units 1.0]}] STRIPE
            }
            incr joints
        }
    }
}
puts "lane strap joints: $joints"

# rails
# Two TopMetal2 rails of 10 um, 5 um apart, run along the north edge of the core, VDD's north of VSS's and 5 um
# inside the core's edge, where they lie over the north lanes' TopMetal1 pins.
set rail_width [database_units 10.0]
set rail_spacing [database_units 5.0]
set rail_top(VDD) [expr {[$core yMax] - $rail_spacing}]
set rail_top(VSS) [expr {$rail_top(VDD) - $rail_width - $rail_spacing}]
foreach net_name {VDD VSS} {
    set rail_wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set rail($net_name) [odb::dbSBox_create $rail_wire $tm2 [$core xMin] [expr {$rail_top($net_name) - $rail_width}] \
        [$core xMax] $rail_top($net_name) STRIPE]
}

# supply taps
# Five taps for each net on its rail, evenly spaced along it, are the level's supply pins.
set taps 5
set tap_length 10.0
set grid [$tech getManufacturingGrid]
foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    for {set tap 0} {$tap < $taps} {incr tap} {
        set center [expr {[$die xMin] + ([$die dx] * (2 * $tap + 1)) / (2 * $taps)}]
        set center [expr {$center - $center % $grid}]
        set half [expr {[database_units $tap_length] / 2}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm2 [expr {$center - $half}] [$rail($net_name) yMin] [expr {$center + $half}] \
            [$rail($net_name) yMax]
        $pin setPlacementStatus FIRM
    }
}

# upright TopMetal2 straps
# Each upright TopMetal1 shape of a net, lane pin or trunk, gets a TopMetal2 strap of 8 um over its middle from
# the south end of its column to the north. VSS's straps reach into VSS's rail; VDD's end 5 um south of VSS's rail,
# which they must not cross, and take their current from the TopMetal1 straps that run on under both rails. Via
# arrays of two columns join each strap to the TopMetal1 shapes under it along their whole common length, at an
# even cut pitch. Their metal ends abut, since a gap between two of them is a notch that breaks the TopMetal1
# spacing rule where no strap lies under them.
set upright_width [database_units $upright_width]
set rail_clearance [database_units 5.0]
set via_rule [$tech findViaGenerateRule viaTop2Array]
if {$via_rule eq "NULL"} {
    error "the technology has no via rule viaTop2Array"
}
set cut [database_units 0.9]
set cut_spacing [database_units 1.06]
set cut_pitch [expr {$cut + $cut_spacing}]
set via_rows 10
set via_length [expr {$via_rows * $cut + ($via_rows - 1) * $cut_spacing}]
set via_params [odb::dbViaParams]
$via_params setBottomLayer $tm1
$via_params setCutLayer [$tech findLayer TopVia2]
$via_params setTopLayer $tm2
$via_params setXCutSize $cut
$via_params setYCutSize $cut
$via_params setXCutSpacing $cut_spacing
$via_params setYCutSpacing $cut_spacing
$via_params setNumCutRows $via_rows
$via_params setNumCutCols 2
set x_enclosure [expr {([database_units $trunk_width] - 2 * $cut - $cut_spacing) / 2}]
set y_enclosure [expr {($via_rows * $cut_pitch - $via_length) / 2}]
$via_params setXBottomEnclosure $x_enclosure
$via_params setYBottomEnclosure $y_enclosure
$via_params setXTopEnclosure [database_units 0.5]
$via_params setYTopEnclosure $y_enclosure
set upright_via [odb::dbVia_create $block upright_tm1_tm2]
$upright_via setViaGenerateRule $via_rule
$upright_via setViaParams $via_params

# the TopMetal1 columns of each net by centre
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes [trunk_boxes $net $tm1]
    foreach lane $lanes {
        lappend shapes {*}[lane_pin_boxes $lane $net_name $tm1]
    }
    set columns($net_name) [dict create]
    foreach shape $shapes {
        lassign $shape x_min y_min x_max y_max
        if {$x_max - $x_min != [database_units $trunk_width]} {
            continue
        }
        dict lappend columns($net_name) [expr {($x_min + $x_max) / 2}] $shape
    }
}
# A strap is 8 um wide where the other net's nearest column lies 13 um away or more, which leaves the 5 um that
# the rules want between wide wires; in the pairs of trunks that the grid squeezes into the 27.76 um channels and
# margins it is as wide as its trunk, 4 um, which leaves the 2 um that narrow wires want.
set wide_reach [database_units 13.0]
set narrow_reach [database_units 6.0]
foreach net_name {VDD VSS} other {VSS VDD} {
    foreach center [dict keys $columns($net_name)] {
        set nearest [tcl::mathfunc::min {*}[lmap x [dict keys $columns($other)] { expr {abs($x - $center)} }]]
        if {$nearest >= $wide_reach} {
            dict set strap_width($net_name) $center $upright_width
        } elseif {$nearest >= $narrow_reach} {
            dict set strap_width($net_name) $center [database_units $trunk_width]
        } else {
            error [format "the %s column at %.2f um stands %.2f um from the other net's" $net_name \
                [microns $center] [microns $nearest]]
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns_here $columns($net_name)
    if {$net_name eq "VSS"} {
        set north [$rail(VSS) yMax]
    } else {
        set north [expr {[$rail(VSS) yMin] - $rail_clearance}]
    }
    set keep_out_bottom [expr {[$rail(VSS) yMin] - [database_units 2.0]}]
    set strap_wire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set vias 0
    set narrow 0
    foreach center [lsort -integer [dict keys $columns_here]] {
        set pieces [dict get $columns_here $center]
        set south [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 1 }]]
        set width [dict get $strap_width($net_name) $center]
        if {$width < $upright_width} {
            incr narrow
        }
        set left [expr {$center - $width / 2}]
        set right [expr {$center + $width / 2}]
        odb::dbSBox_create $strap_wire $tm2 $left $south $right $north STRIPE
        incr straps
        # the common length of strap and shapes, merged, below the rails
        set spans [lsort -integer -index 0 [lmap piece $pieces {
            list [lindex $piece 1] [expr {min([lindex $piece 3], $north, $keep_out_bottom)}]
        }]]
        set merged {}
        foreach span $spans {
            lassign $span low high
            if {$high <= $low} {
                continue
            }
            if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
            } else {
                lappend merged [list $low $high]
            }
        }
        set enclosure $y_enclosure
        foreach span $merged {
            lassign $span low high
            set y [expr {$low + $enclosure + $via_length / 2}]
            while {$y + $via_length / 2 + $enclosure <= $high} {
                odb::dbSBox_create $strap_wire $upright_via $center $y STRIPE
                incr vias
                set y [expr {$y + $via_rows * $cut_pitch}]
            }
        }
    }
    puts "$net_name: $straps upright TopMetal2 straps, $narrow of them 4 um wide, $vias via arrays"
}

# VDD's rail meets the TopMetal1 shapes of VDD under it, lane pins and trunks, through via arrays of its own.
set rail_rows 4
set rail_params [odb::dbViaParams]
$rail_params setBottomLayer $tm1
$rail_params setCutLayer [$tech findLayer TopVia2]
$rail_params setTopLayer $tm2
$rail_params setXCutSize $cut
$rail_params setYCutSize $cut
$rail_params setXCutSpacing $cut_spacing
$rail_params setYCutSpacing $cut_spacing
$rail_params setNumCutRows $rail_rows
$rail_params setNumCutCols 2
$rail_params setXBottomEnclosure $x_enclosure
$rail_params setYBottomEnclosure [database_units 0.5]
$rail_params setXTopEnclosure [database_units 0.5]
$rail_params setYTopEnclosure [database_units 0.5]
set rail_via [odb::dbVia_create $block rail_tm1_tm2]
$rail_via setViaGenerateRule $via_rule
$rail_via setViaParams $rail_params
set rail_length [expr {$rail_rows * $cut + ($rail_rows - 1) * $cut_spacing}]
set net [$block findNet VDD]
set shapes [trunk_boxes $net $tm1]
foreach lane $lanes {
    lappend shapes {*}[lane_pin_boxes $lane VDD $tm1]
}
set rail_wire [odb::dbSWire_create $net ROUTED]
set rail_vias 0
set done {}
foreach shape $shapes {
    lassign $shape x_min y_min x_max y_max
    set center [expr {($x_min + $x_max) / 2}]
    set low [expr {max($y_min, [$rail(VDD) yMin]) + [database_units 0.5]}]
    set high [expr {min($y_max, [$rail(VDD) yMax]) - [database_units 0.5]}]
    if {$x_max - $x_min != [database_units $trunk_width] || $high - $low < $rail_length || $center in $done} {
        continue
    }
    lappend done $center
    odb::dbSBox_create $rail_wire $rail_via $center [expr {($low + $high) / 2}] STRIPE
    incr rail_vias
}
puts "VDD rail: $rail_vias via arrays to TopMetal1"
