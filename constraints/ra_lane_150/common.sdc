# clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ideal until the flow sets clock_tree_built after the tree
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
# The sessions that write the lane's timing views set timing_views and leave the drivers out, since a driver's
# delay would otherwise go into every arc of the views.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every lane port is registered in the lane and in the top level, and the wire between them crosses the spine.
# Each port leaves at least 3.0 ns of the core period outside for the top's register and spine wire, counted from
# the mean arrival at the lane's registers. Where the flat timing of the grade's placed top measured a longer
# share, the budget is that share plus 0.3 ns, rounded up to 0.1 ns, so that the lane's own closure holds the
# top's side of the path.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set spine_ns 3.0

# operations from the distributor
set_input_delay {*}$core_clock -max 3.4 [get_ports in_valid]
set_input_delay {*}$core_clock -max 4.6 [get_ports {in_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -max $spine_ns [get_ports in_credit]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_credit]

# kills to the kill map
set_output_delay {*}$core_clock -max 3.8 [get_ports kill_valid]
set_output_delay {*}$core_clock -max $spine_ns [get_ports {kill_set kill_index[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {kill_valid kill_set kill_index[*]}]
set_input_delay {*}$core_clock -max $spine_ns [get_ports kill_credit]
set_input_delay {*}$core_clock -min 0.0 [get_ports kill_credit]

# result words to the result arbiter
set_output_delay {*}$core_clock -max 4.3 [get_ports res_valid]
set_output_delay {*}$core_clock -max 3.8 [get_ports {res_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_clock -max $spine_ns [get_ports res_credit]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_credit]

# memory BIST control, already on clk at the top level
set_input_delay {*}$core_clock -max 4.1 [get_ports mbist_start]
set_input_delay {*}$core_clock -min 0.0 [get_ports mbist_start]
set status_outputs [get_ports {mbist_done mbist_fail idle}]
set_output_delay {*}$core_clock -max 3.4 [get_ports mbist_fail]
set_output_delay {*}$core_clock -max $spine_ns [get_ports {mbist_done idle}]
set_output_delay {*}$core_clock -min 0.0 $status_outputs

# scan chains
# The cells' scan data checks do not depend on the scan enable, so the chain ends are timed in every mode.
set_input_delay {*}$core_clock -max 5.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $spine_ns [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# reset
# The raw core reset is asserted asynchronously and released through the lane's synchronizer, so it gets the
# lane's share of the period as a bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$core_period - $spine_ns}]
# the release edge is retimed by the lane's reset synchronizer
set_false_path -hold -from [get_ports rst_n]
