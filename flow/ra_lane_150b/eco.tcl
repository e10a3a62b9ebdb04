# setup, hold and electrical limits on the extracted routes, in three rounds
# The repairs read the routed layout's parasitics, with the technology LEF's via resistance, as sign-off scales
# them at each corner. The fillers make way for the new cells, the nets that change are routed again, and the
# fillers return. In the crowded lane the new routes can run far around the channels and undo a repair, as on
# the macro address nets, so each later round repairs on the routes of the one before.
foreach {via ohms} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

foreach round {1 2 3} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/10_final_round_$round.spef
    read_corner_parasitics $results/10_final_round_$round.spef
    report_placed_timing 10_final_round_$round {}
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
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/10_final.drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
}
