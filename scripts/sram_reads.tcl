set level $::env(SRAM_LEVEL)
set mode $::env(SRAM_MODE)
set run $::env(SRAM_RUN)
set constraints $::env(SRAM_CONSTRAINTS)
set corner slow_1p08V_125C

# SRAM masters, with the lane's count of each; derivative R2's lanes hold two 32-bit macros and a 16-bit one
set lane_srams {RM_IHPSG13_2P_256x32_c2_bm_bist 4}
if {[info exists ::env(SRAM_LANE_MACROS)] && $::env(SRAM_LANE_MACROS) ne ""} {
    set lane_srams $::env(SRAM_LANE_MACROS)
}
set srams [dict keys $lane_srams]

# the cell library that sign-off reads, the kit's macro views, and the lane's own view at the top
set libraries [list $::env(SRAM_CELL_LIBS)/sg13g2_stdcell_$corner.lib]
foreach sram $srams {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$corner.lib
}
switch $level {
    ra_lane {
        set macros [tcl::mathop::+ {*}[dict values $lane_srams]]
    }
    lewes_ra {
        set macros 3
        lappend libraries $::env(SRAM_LANE_VIEWS)/ra_lane_slow.lib
    }
    default {
        error "unknown level $level"
    }
}
set netlist [file join $run layout final.v]
set parasitics [file join $run parasitics $corner.spef]
foreach file [concat $libraries [list $netlist $parasitics]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $parasitics
set clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_spef $parasitics

# late clock arrival at a clock pin
proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r +[-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return $late
}

# worst read of each macro
# A read starts at the macro's clock pin and ends at the register that takes its output. The macro's clock
# arrival against the capture register's shows what the tree gives or takes from the read.
set failures 0
set found 0
set cells {}
set counts {}
foreach sram $srams {
    set named [lmap inst [get_cells -quiet -hierarchical -filter "ref_name == $sram"] { get_full_name $inst }]
    lappend cells {*}$named
    lappend counts [format "%d %s" [llength $named] $sram]
}
puts "$level, $mode, slow: the worst setup path from each [join $srams { and }]"
puts [format "%8s  %-32s  %-40s  %s" slack macro endpoint "clock at macro, at register"]
foreach cell [lsort -dictionary $cells] {
    incr found
    set ends [find_timing_paths -from [get_pins $cell/A_CLK] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL $level $mode: no timed read from $cell"
        incr failures
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set register_clock [get_property $end endpoint_clock_pin]
    puts [format "%+8.3f  %-32s  %-40s  %.3f, %.3f ns" $slack $cell $endpoint \
        [late_arrival [get_pins $cell/A_CLK]] [late_arrival $register_clock]]
    if {$slack < 0} {
        incr failures
    }
}
if {$found != $macros} {
    puts "FAIL $level $mode: $found macros, planned $macros"
    incr failures
}
if {$level eq "ra_lane" && [llength $srams] > 1} {
    foreach {sram planned} $lane_srams count $counts {
        if {[lindex $count 0] != $planned} {
            puts "FAIL $level $mode: $count, planned $planned"
            incr failures
        }
    }
}
exit [expr {$failures > 0}]
