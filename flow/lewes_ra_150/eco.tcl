# setup, hold and electrical limits on the extracted routes
# The repairs read the routed layout's parasitics as sign-off scales them at each corner. The fillers make way
# for the new cells, the nets that change are routed again, and the fillers return.
read_corner_parasitics $results/9_detail_route.spef
remove_fillers
global_route -start_incremental
restore_port_buffers $port_buffer_cell

# Sign-off holds every net to its slew and load limits, also the nets that the test controls hold constant in
# every mode, which the timer leaves without a slew. The electrical repair therefore runs with the controls
# released, and with the same allowance for the extracted capacitance as the setup repair.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
# Flat timing counts the port budgets from the mean clock arrival over every register, the lanes' too, which
# comes earlier than the mean over the top's own registers that this session takes. The registers that take
# the fail link get that much more hold uncertainty for the repair.
# The fail link enters the link register through buffers alone, which are followed from each port's net.
set port_clock_pins {}
set nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match fail_valid [$bterm getName]] || [string match {fail_data*} [$bterm getName]]} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend port_clock_pins [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "fail link registers with the flat hold margin: [llength $port_clock_pins]"
set_clock_uncertainty -hold [expr {$hold_uncertainty + $flat_port_hold_margin}] $port_clock_pins
repair_timing -hold -hold_margin $eco_hold_margin
unset_clock_uncertainty -hold $port_clock_pins
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/10_final.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
