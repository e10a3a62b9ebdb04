# Bad input of the flat timing check: read after a mode's constraints, it moves the flat design's worst setup slack
# to +0.05 ns, its worst hold slack to +0.025 ns and the skew between late clk arrivals to 0.65 ns, each between
# the specification's limit (0 ns, 0 ns, 0.7 ns) and a release's tighter target (+0.10 ns, +0.05 ns, 0.60 ns),
# so that a check holding only the specification's limits passes it and one holding the release's fails.
# Each figure is linear in what is changed: the latest arrival in the late derate of the clock buffer that drives
# the latest clk sink, and then the slacks in the clock uncertainty, which every path takes in full. Each is
# measured at one trial value and then set, so that the check's own session gives the figure; the check reads the
# top's parasitics again after the constraints, which can move a figure a little. Where the derated buffer's sinks
# capture the worst hold paths, as at the fast corner, the hold uncertainty comes out below zero.

set fault_setup_slack 0.05
set fault_hold_slack 0.025
set fault_skew 0.65

# late clk arrival at a clock pin on the edge that it samples on, counted from that edge
set fault_clock [get_clocks clk]
set fault_falling_edge [sta::time_sta_ui [lindex [$fault_clock waveform] 1]]
proc fault_arrival {pin edge} {
    set arrival [get_property $pin arrival_max_$edge]
    expr {$edge eq "fall" ? $arrival - $::fault_falling_edge : $arrival}
}

# late clk arrivals at every flop and macro clock pin
proc fault_arrivals {} {
    set arrivals {}
    foreach {edge sinks} [list rise [all_registers -rise_clock $::fault_clock -clock_pins] \
        fall [all_registers -fall_clock $::fault_clock -clock_pins]] {
        foreach pin $sinks {
            lappend arrivals [list $pin [fault_arrival $pin $edge] $edge]
        }
    }
    return [lsort -real -index 1 $arrivals]
}

# skew: the buffer that drives the latest sink's clock net, derated late by one more, shows its own delay
set arrivals [fault_arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest latest_edge
set net [get_nets -of_objects $latest_pin]
set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
if {[llength $driver] != 1} {
    error "flat timing fault: no single driver of [get_full_name $latest_pin]'s clock net"
}
set_timing_derate -late -cell_delay 2.05 $driver
set delay [expr {[fault_arrival $latest_pin $latest_edge] - $latest}]
if {$delay <= 0} {
    error "flat timing fault: [get_full_name $driver] shows no delay"
}
set derate [expr {1.05 + ($fault_skew - ($latest - $earliest)) / $delay}]
set_timing_derate -late -cell_delay $derate $driver
puts "flat timing fault: [get_full_name $driver] derated late by $derate, its delay $delay ns"

# setup and hold slack: with an uncertainty of 1 ns the worst slack is the slack at no uncertainty less 1 ns
foreach {side target} [list max $fault_setup_slack min $fault_hold_slack] {
    set option [expr {$side eq "max" ? "-setup" : "-hold"}]
    set_clock_uncertainty $option 1.0 [all_clocks]
    set unc [expr {[worst_slack -$side] + 1.0 - $target}]
    set_clock_uncertainty $option $unc [all_clocks]
    puts "flat timing fault: $option uncertainty $unc ns"
}
