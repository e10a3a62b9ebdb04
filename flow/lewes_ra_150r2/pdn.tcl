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
# Rails on Metal1 and upright TopMetal1 straps feed the spine's cells. The TopMetal1 straps lie right under the
# lanes' own TopMetal1 supply straps, which run to each lane's south edge, and meet them there. The current for
# the spine then comes down from the north edge through the lanes' straps and through the top level's straps in
# the channels and margins. TopMetal2 straps cross the whole die, over the lanes too, and a wide pair of them
# runs along the north edge, where the chip's core ring lands.
set block [ord::get_db_block]
set core [$block getCoreArea]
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
set rail_width 10.0
set rail_spacing 5.0
set rail_offset [expr {$core_height - 2 * $rail_width - $rail_spacing}]
# The northmost strap pair lies just south of the supply rails, 8 um wide, its VSS strap centred 77.56 um below the
# core's top as in release 1.5, and the straps repeat at the pitch below it.
set strap_width 8.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set core_y [microns [$core yMin]]
set north_vss_center [expr {$core_y + $core_height - 77.56}]
set strap_offset [expr {fmod($north_vss_center - $core_y, $strap_pitch)}]
set straps [expr {int(($north_vss_center - $core_y - $strap_offset) / $strap_pitch) + 1}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_gap -pitch $strap_pitch \
    -offset $trunk_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $straps -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing $rail_spacing -pitch $strap_pitch \
    -number_of_straps 1 -offset $rail_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes
# Each lane presents its grid on TopMetal1, and the TopMetal2 straps above join it.
define_pdn_grid -name lane -macro -cells ra_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# buffer macros
# Their supply pins run upright on Metal4, so Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo 0.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# lane joints
# The top level's TopMetal1 straps stop at the lanes' edge, where the lanes' straps begin. A short piece of
# strap over each joint makes the two overlap.
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set joints 0
foreach lane $lanes {
    set lane_bottom [[$lane getBBox] yMin]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set joint_wire [odb::dbSWire_create $net ROUTED]
        foreach iterm [$lane getITerms] {
            if {[[$iterm getMTerm] getName] ne $net_name} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $tech_layer || [$box yMin] != 0} {
                        continue
                    }
                    set left [expr {[[$lane getBBox] xMin] + [$box xMin]}]
                    set right [expr {[[$lane getBBox] xMin] + [$box xMax]}]
                    if {[info exists joined($left)]} {
                        continue
                    }
                    set joined($left) 1
                    set reach {}
                    foreach swire [$net getSWires] {
                        foreach wire [$swire getWires] {
                            if {[$wire getTechLayer] eq $tech_layer && [$wire xMin] <= $left && [$wire xMax] >= $right \
                                && [$wire yMax] <= $lane_bottom && [$wire yMax] > $lane_bottom - [database_units 20.0]} {
                                lappend reach [$wire yMax]
                            }
                        }
                    }
                    if {[llength $reach] == 0} {
                        continue
                    }
                    odb::dbSBox_create $joint_wire $tech_layer $left [tcl::mathfunc::max {*}$reach] $right \
                        [expr {$lane_bottom + [database_units 1.0]}] STRIPE
                    incr joints
                }
            }
        }
    }
}
puts "lane strap joints: $joints"

# supply taps
# Five taps for each net on the north rail, evenly spaced along it, are the level's supply pins.
set taps 5
set tap_length 10.0
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set rail {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $layer && ($rail eq "" || [$wire yMin] > [$rail yMin])} {
                set rail $wire
            }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    for {set tap 0} {$tap < $taps} {incr tap} {
        set center [expr {[$die xMin] + ([$die dx] * (2 * $tap + 1)) / (2 * $taps)}]
        set center [expr {$center - $center % $grid}]
        set half [expr {[database_units $tap_length] / 2}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$center - $half}] [$rail yMin] [expr {$center + $half}] [$rail yMax]
        $pin setPlacementStatus FIRM
    }
}
