# the ECO's cone mapped onto the kinds of cell that the spare groups hold, for the least number of cells
read_liberty $::env(SPARE_LIB)
set_dont_use {sg13g2_*}
unset_dont_use $::env(SPARE_CELLS)
set_port_buffer -none
set_thread_count 1
read_rtl -top $::env(SPARE_TOP) $::env(SPARE_SOURCE)
synthesize -goal area -effort max
write_netlist $::env(SPARE_RESULT)
report_cell_usage
