# trees
# The core clock enters at the southwest corner and climbs the west margin to the spine, where every lane's clock
# pin lies on the spine's edges: on the south edge of the north lanes and on the north edge of the south lanes.
# Each lane's view gives its own insertion delay, which the tree counts at the lane's pin, so the spine's sinks
# are balanced to the lanes' flops. Sinks are clustered by eight at most, the kit's fanout limit.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -balance_levels {*}$tool_clock_tree_options

# lane balance
# The tree counts each lane's pin with the latest arrival inside the lane, so the lanes' flops come early
# against the spine's. Each lane's pin takes buffers in front of it until the mean arrival over the lane's
# flops, from the lane's own report, is within half a buffer of the mean over the spine's flops and macros.
estimate_parasitics -placement
set block [ord::get_db_block]
set lane_pins {}
foreach lane [instances_of ra_lane] {
    lappend lane_pins [$lane getName]/clk
}
set total 0.0
set count 0
foreach pin [clock_pins [get_clocks clk]] {
    if {[get_full_name $pin] in $lane_pins} {
        continue
    }
    lassign [clock_arrival $pin [get_clocks clk] slow] early late
    set total [expr {$total + ($early + $late) / 2}]
    incr count
}
set spine_mean [expr {$total / $count}]
set lane_report [read_clock_report [dict get $block_clock_reports ra_lane clk]]
set lane_mean [lindex [dict get $lane_report clk slow] 3]
foreach pin_name $lane_pins {
    set lane [$block findInst [file dirname $pin_name]]
    set box [$lane getBBox]
    set pin_box [[$lane findITerm clk] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    # in front of the lane's pin edge, which faces the spine
    if {[$lane getOrient] eq "MX"} {
        set y [expr {[microns [$box yMax]] + 8.0}]
    } else {
        set y [expr {[microns [$box yMin]] - 8.0}]
    }
    set added 0
    set step 0.15
    while {1} {
        lassign [clock_arrival [get_pins $pin_name] [get_clocks clk] slow] early late
        set offset [expr {$spine_mean - ($early + $late) / 2 - $lane_mean}]
        if {$offset < $step / 2 || $added >= 6} {
            break
        }
        set before [expr {($early + $late) / 2}]
        set name [regsub -all {[^A-Za-z0-9_]} [$lane getName] _]_clock_$added
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin_name] -location [list $x $y] \
            -buffer_name $name -net_name $name
        estimate_parasitics -placement
        lassign [clock_arrival [get_pins $pin_name] [get_clocks clk] slow] early late
        set step [expr {($early + $late) / 2 - $before}]
        incr added
    }
    puts [format "%s: %d buffers, lane flops %.3f ns against the spine's %.3f ns" [$lane getName] $added \
        [expr {($early + $late) / 2 + $lane_mean}] $spine_mean]
}
