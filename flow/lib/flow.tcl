set block $::env(FLOW_BLOCK)
set results $::env(FLOW_RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(FLOW_THREADS)
source flow/$block/setup.tcl

# options that the tool in use adds to OpenROAD's commands
set tool_clock_tree_options {}
set tool_global_route_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
    source $::env(FLOW_TOOL_OPTIONS)
}

# Placement runs at the slow corner, the clock tree and later stages at the slow and fast corners together,
# and the lane's timing views are written at each corner in a session of its own.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set corners [list $corner]

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    if {[llength $::corners] == 1} {
        foreach lib [dict get $::libraries $::corner] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$::corners
        foreach corner $::corners {
            foreach lib [dict get $::libraries $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
    set_dont_use $::dont_use_cells
}

# A constraint that names an object that is not there is an error, so every query of the constraints that finds
# nothing is counted. Queries with -quiet and those by relation are left alone.
proc read_constraints {} {
    set ::unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::sdc_file
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    foreach miss $::unmatched {
        puts "constraint matches nothing: $miss"
    }
    if {[llength $::unmatched] > 0} {
        error "[llength $::unmatched] constraints of $::sdc_file match nothing"
    }
    source $::platform/setRC.tcl
}

# routing layers, which need the floorplan's tracks
proc set_layers {} {
    set_routing_layers -signal $::signal_layers
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc open_netlist {} {
    read_libraries
    read_verilog $::netlist
    link_design $::design
    read_constraints
}

proc open_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db $::results/$name.odb
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc compare_names {first second} {
    string compare -nocase [$first getName] [$second getName]
}

# flops and their scan twins, which keep the clock, reset and output pins
proc scan_equivalent {master_name} {
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> form drive]} {
        return sg13g2_sdfrbp${form}_$drive
    }
    return ""
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# registers of the clocks that scan leaves out, as a dictionary of instances
proc unscanned_registers {} {
    set unscanned {}
    foreach clock $::unscanned_clocks {
        foreach cell [all_registers -clock $clock -cells] {
            dict set unscanned [sta::sta_to_db_inst $cell] $clock
        }
    }
    return $unscanned
}

# standard-cell area as the scan swap will leave it, in square microns
proc scan_cell_area {} {
    set db [ord::get_db]
    set unscanned [unscanned_registers]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [expr {[dict exists $unscanned $inst] ? "" : [scan_equivalent [$master getName]]}]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc block_area {} {
    set area 0.0
    foreach inst [block_instances] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc place_pin_row {pins layer x_start y pitch} {
    set x $x_start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc place_pin_column {pins layer x y_start pitch} {
    set y $y_start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

# port names of a bus, lowest bit first
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc report_placed_timing {name {parasitics {estimate_parasitics -placement}}} {
    {*}$parasitics
    set report $::results/$name.timing.rpt
    report_worst_slack -max -digits 3 > $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    puts [format "%s: worst slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" $name \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Capacity and use of every gcell and routing layer after global routing, for the congestion picture, which is
# drawn from a DEF in a program that cannot read the router's database.
proc write_congestion_map {path} {
    set grid [[ord::get_db_block] getGCellGrid]
    set stream [open $path w]
    puts $stream "x [$grid getGridX]"
    puts $stream "y [$grid getGridY]"
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} {
            continue
        }
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set capacity [$grid getCapacity $layer $column $row]
                set usage [$grid getUsage $layer $column $row]
                if {$capacity > 0 || $usage > 0} {
                    puts $stream [list [$layer getName] $column $row $capacity $usage]
                }
            }
        }
    }
    close $stream
}

proc write_layout {name} {
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

# Every supply pin of every instance is on a net, and each supply net reaches its block pins. Before legal
# placement the cells touch no rail, so only the grid itself is traced.
proc check_supplies {{placement legal}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $open 0 9] {
        puts "unconnected supply pin: $pin"
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are on no net"
    }
    set options {}
    if {$placement ne "legal"} {
        set options -floorplanning
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
}

# Holds the registers that read a macro's outputs or drive its inputs with no logic between to a region, a strip
# of rows along the macro's pin edge, which lies south for R0 and north for MX. The strip is sized so that they
# fill the given share of it.
proc hold_at_pins {macro halo fill} {
    set block [ord::get_db_block]
    set members {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $macro || ![is_register $cell]} {
                continue
            }
            set reads [expr {[string match A_DOUT* $pin] && [[$other getMTerm] getName] eq "D"}]
            set writes [expr {([string match B_DIN* $pin] || [string match B_ADDR* $pin]) && [$other isOutputSignal]}]
            if {$reads || $writes} {
                dict set members [$cell getName] $cell
            }
        }
    }

    set row [lindex [$block getRows] 0]
    set row_height [microns [[$row getSite] getHeight]]
    set row_base [microns [lindex [$row getOrigin] 1]]
    set box [$macro getBBox]
    set width [microns [$box dx]]
    set area 0.0
    foreach cell [dict values $members] {
        set twin [scan_equivalent [[$cell getMaster] getName]]
        set master [expr {$twin eq "" ? [$cell getMaster] : [[ord::get_db] findMaster $twin]}]
        set area [expr {$area + [microns [$master getWidth]] * $row_height}]
    }
    set rows [expr {max(2, int(ceil($area / $fill / $width / $row_height)))}]
    if {[$macro getOrient] eq "MX"} {
        set bottom [expr {$row_base + ceil(([microns [$box yMax]] + $halo - $row_base) / $row_height) * $row_height}]
        set top [expr {$bottom + $rows * $row_height}]
    } else {
        set top [expr {$row_base + floor(([microns [$box yMin]] - $halo - $row_base) / $row_height) * $row_height}]
        set bottom [expr {$top - $rows * $row_height}]
    }

    set name "[$macro getName]_pins"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] [database_units $bottom] [$box xMax] [database_units $top]
    set group [odb::dbGroup_create $region $name]
    foreach cell [dict values $members] {
        $group addInst $cell
    }
    puts [format "%s: %d registers in %d rows at %.2f to %.2f um" [$macro getName] [dict size $members] $rows \
        $bottom $top]
}

# Hold repair at both corners. The macros' clock pins get 0.1 ns more hold uncertainty for the repair alone, since
# extracted wires into their pins came out later than the estimates.
proc repair_hold {} {
    set macro_pins {}
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
                if {[$iterm getNet] ne "NULL"} {
                    lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin}] $macro_pins
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $macro_pins
}

# early and late rising clock arrival at a clock pin, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Clock arrival at every register and macro clock pin by clock and corner: earliest early, latest late, and the
# mean arrival with its least and greatest value at any pin. A hardened block's clock pin counts as all the
# registers inside it, with the arrivals of the block's own report added (block_clock_reports in the setup).
proc clock_pins {clock} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] ne "NULL" && ([string match *CLK $pin_name] || [dict exists $::block_clock_reports \
                [[$inst getMaster] getName] $pin_name])} {
                lappend pins [get_pins [$inst getName]/$pin_name]
            }
        }
    }
    return [lsort -unique $pins]
}

proc read_clock_report {path} {
    set figures {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] == 8 && [string is double [lindex $fields 3]]} {
            dict set figures [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
        }
    }
    close $stream
    return $figures
}

proc report_clock_tree {name} {
    set inside {}
    dict for {master pins} $::block_clock_reports {
        dict for {pin path} $pins {
            dict set inside $master $pin [read_clock_report $path]
        }
    }
    set stream [open $::results/$name.clock.rpt w]
    puts $stream "clock\tcorner\tpins\tearliest\tlatest\tmean\tleast_mean\tgreatest_mean"
    foreach clock [all_clocks] {
        set pins [clock_pins $clock]
        foreach corner $::corners {
            set count 0
            set sum 0.0
            set earliest 1e9
            set latest -1e9
            set least 1e9
            set greatest -1e9
            foreach pin $pins {
                set arrival [clock_arrival $pin $clock $corner]
                if {$arrival eq ""} {
                    continue
                }
                lassign $arrival early late
                set mean [expr {($early + $late) / 2}]
                set weight 1
                set low $mean
                set high $mean
                set full_name [get_full_name $pin]
                set split [string last / $full_name]
                set inst [[ord::get_db_block] findInst [string range $full_name 0 [expr {$split - 1}]]]
                set master [[$inst getMaster] getName]
                set pin_name [string range $full_name [expr {$split + 1}] end]
                if {[dict exists $inside $master $pin_name]} {
                    set block [dict get $inside $master $pin_name [get_name $clock] $corner]
                    lassign $block weight block_early block_late block_mean block_least block_greatest
                    set early [expr {$early + $block_early}]
                    set late [expr {$late + $block_late}]
                    set low [expr {$mean + $block_least}]
                    set high [expr {$mean + $block_greatest}]
                    set mean [expr {$mean + $block_mean}]
                }
                incr count $weight
                set sum [expr {$sum + $weight * $mean}]
                set earliest [expr {min($earliest, $early)}]
                set latest [expr {max($latest, $late)}]
                set least [expr {min($least, $low)}]
                set greatest [expr {max($greatest, $high)}]
            }
            if {$count == 0} {
                continue
            }
            puts $stream [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" [get_name $clock] $corner $count \
                $earliest $latest [expr {$sum / $count}] $least $greatest]
        }
    }
    close $stream
    with_output_to_variable latency {report_clock_latency}
    with_output_to_variable skew {report_clock_skew}
    set stream [open $::results/$name.clock.rpt a]
    puts $stream $latency
    puts $stream $skew
    close $stream
}


# An antenna diode beside a pin, which the next legalization moves to a free site.
proc add_diode {net name x y} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::diode_cell] $name]
    [$diode findITerm A] connect $net
    $diode setLocation [database_units $x] [database_units $y]
    $diode setPlacementStatus PLACED
    return $diode
}

# Timing repair can move logic onto a port's own net, ahead of the port's buffer. Such loads of an input, or the
# logic that drives an output, get a buffer of their own between them and the port again.
proc restore_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set restored 0
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set logic {}
        foreach iterm [$net getITerms] {
            set cell_name [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell_name] || $cell_name eq $::diode_cell} {
                continue
            }
            if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
                lappend logic $iterm
            }
        }
        if {[llength $logic] == 0} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        set inner [odb::dbNet_create $block port_net_$name]
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        foreach iterm $logic {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        incr restored
    }
    puts "port buffers restored: $restored"
}
