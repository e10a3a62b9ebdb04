source flow/lewes_ra_150b/eco.tcl

# electrical limits on the repaired routes
# The first round's repairs are routed after it, so a net that the new routes lengthen shows only on a second
# extraction: in release 1.5's first build a repeater of the spine drove 304 fF at sign-off's slow corner against
# the limit of 300 fF. The second round checks the limits on the new routes and mends what breaks them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_final_round_2.spef
read_corner_parasitics $results/10_final_round_2.spef
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/10_final.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
