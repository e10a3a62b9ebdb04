# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ideal until the flow sets clock_tree_built after the tree
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
# The sessions that write the top's timing views set timing_views and leave the drivers out, since a driver's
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

# budgets on clk and host_clk count from the mean arrival at the block's own registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival host_clk]

# fail link
set fail_inputs [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$core_clock -max 2.8 $fail_inputs
set_input_delay {*}$core_clock -min 0.0 $fail_inputs
set_output_delay {*}$core_clock -max 2.8 [get_ports fail_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fail_ready]

# kill events
set kill_outputs [get_ports {kill_valid kill_device[*]}]
set_output_delay {*}$core_clock -max 3.0 $kill_outputs
set_output_delay {*}$core_clock -min 0.0 $kill_outputs

# result stream
set_input_delay {*}$host_clock -max 4.5 [get_ports res_ready]
set_input_delay {*}$host_clock -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$host_clock -max 4.5 $result_outputs
set_output_delay {*}$host_clock -min 0.0 $result_outputs

# tap, timed at the pins
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tck -max 20.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 20.0 [get_ports tap_tdo]
set_output_delay -clock tck -min 0.0 [get_ports tap_tdo]

# scan chains 0 to 7 on clk, chain 8 on host_clk
# The cells' scan data checks do not depend on the scan enable, so the chain ends are timed in every mode, with
# the kill port's budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 3.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$host_clock -max 3.0 [get_ports {scan_in[8]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_clock -max 3.0 [get_ports {scan_out[8]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[8]}]

# resets
# Every reset is asserted asynchronously and released through a synchronizer of its own domain, so its paths get
# one period of that domain's clock as a bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# the release edge is retimed by the core reset synchronizers, the lanes' included
set_false_path -hold -from [get_ports rst_n]
# host reset, released within one host period
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] $host_period
# the release edge is retimed by the host reset synchronizer
set_false_path -hold -from [get_ports host_rst_n]
# tap reset, released within one tck period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tap_period
# the release edge is retimed by the tap reset synchronizer
set_false_path -hold -from [get_ports trst_n]

# crossings
# clk, host_clk and tck are asynchronous, and every path between two of them ends in a synchronizer or in a
# register that loads a word held stable behind one. Each direction is bounded by the faster period, which keeps
# the Gray pointer bits in step, and the hold check is left to the synchronizers.
set core_host_bound [expr {min($core_period, $host_period)}]
set core_tap_bound [expr {min($core_period, $tap_period)}]
# result FIFO write pointer, words and core reset level into the host domain
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk] $core_host_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
# result FIFO read pointer and host reset level into the core domain
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk] $core_host_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
# memory BIST start level into the core domain
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_tap_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# memory BIST status into the tap domain
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_tap_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
