# setup and hold slack at named endpoints, from a top's sign-off run, in one mode and corner
# The run's own database, parasitics and constraints are read as the worst-path report reads them.
set run $::env(ENDPOINT_RUN)
set mode $::env(ENDPOINT_MODE)
set corner $::env(ENDPOINT_CORNER)
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    typ {typ_1p20V_25C typ_1p20V_25C typ}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $corners $corner] corner_name sram_corner view_corner
set files [list $::env(ENDPOINT_CELL_LIBS)/sg13g2_stdcell_$corner_name.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib \
    $::env(ENDPOINT_LANE_VIEWS)/ra_lane_$view_corner.lib]
foreach file [concat $files [list $run/layout/final.odb $run/parasitics/$corner_name.spef \
    $::env(ENDPOINT_CONSTRAINTS)/$mode.sdc]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}
foreach library $files {
    read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner_name.spef
set clock_tree_built 1
read_sdc $::env(ENDPOINT_CONSTRAINTS)/$mode.sdc
read_spef $run/parasitics/$corner_name.spef

# slacks come in the timer's unit, ns, and an unconstrained pin gives an infinite one
proc ns {value} {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return unconstrained
    }
    format %.3f $value
}
foreach name $::env(ENDPOINT_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "no pin $name"
    }
    puts [join [list ENDPOINT $name $mode $corner [ns [get_property $pin slack_max]] \
        [ns [get_property $pin slack_min]]] "\t"]
}
