set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# scan flops come from the scan swap after the floorplan, and only the gate with a test enable may gate clocks
set_dont_use $::env(SYNTH_DONT_USE)

# the hardened blocks below this level stay instances
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_SOURCES)

# registers pair by name with the source, for sign-off's register check and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# the constraints source files of the repository and the sign-off helper
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis keeps the enable multiplexer of every register whose clear it cannot time, and the reset bypass puts
# test_mode and the raw resets into every clear. For synthesis alone, these inputs lose their exceptions and get a
# zero delay on their own clock; layout reads the constraints unchanged.
foreach {input clock} $::env(SYNTH_CLEAR_INPUTS) {
    unset_path_exceptions -from [get_ports $input]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $input]
}

file mkdir $results/stages
synthesize -stages $results/stages
write_hints $results/hints

write_netlist $results/1_synth.v
report_results > $results/synth.rpt
report_cell_usage >> $results/synth.rpt
report_checks -path_count 5 >> $results/synth.rpt
write_register_record $results/registers.tsv
