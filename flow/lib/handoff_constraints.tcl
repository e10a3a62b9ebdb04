source flow/lib/flow.tcl

# constraints of one mode as they apply to the routed block
# All three corners are loaded, so that the register that the port budgets refer to lies nearest the mean clock
# arrival at each of them. The parasitics come first, since the constraints pick that register when read.
set handoff $results/handoff
set mode [file rootname [file tail $sdc_file]]
set corners {slow typ fast}
set ::clock_tree_built 1
read_libraries
read_def $results/final.def
read_spef $handoff/${design}_nom.spef
read_constraints
write_sdc -digits 4 $handoff/${design}_$mode.sdc.raw

# The driving cell is written without its library, so that it is taken from the corner that reads the file.
set stream [open $handoff/${design}_$mode.sdc.raw]
set text [read $stream]
close $stream
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
set stream [open $handoff/${design}_$mode.sdc w]
puts $stream "# $mode mode on the final layout, written from $sdc_file, which gives each exception's reason"
puts -nonewline $stream $text
close $stream
file delete $handoff/${design}_$mode.sdc.raw
