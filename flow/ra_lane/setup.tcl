set design ra_lane
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)

# views by corner, macros last
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
dict set libraries slow [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
dict set libraries typ [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
dict set libraries fast [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

# floorplan
set macro_orientations {R0 MX}

# scan
set scan_enable scan_en
set clock_gate_cell sg13g2_slgcp_1
set unscanned_clocks {}
# chains sweep the flops in rows of this height
set snake_row_height 20.0
set scan_clocks clk
set scan_chains {
    {scan_in[0] scan_out[0] clk lane}
    {scan_in[1] scan_out[1] clk lane}
}

# placement and repair
# Lane signals stay on Metal1 to Metal5, below the grid's TopMetal1.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# pin band and abstract
# The band along the south edge holds no lane wires but on each pin's own track, so the abstract leaves the
# Metal4 pins open there to the top level.
set pin_band 1.5
set pin_reach 0.35
set abstract_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# clock reports of hardened blocks inside, by master and clock pin
set block_clock_reports {}

# timing repair
# Setup repair keeps some margin for the routes, and hold repair at both corners keeps 0.05 ns and 0.1 ns more
# into the macros.
set setup_margin 0.1
set hold_uncertainty 0.05
set hold_margin 0.05
set macro_hold_margin 0.1
set eco_setup_margin 0.35
set eco_hold_margin 0.02
set port_buffer_cell sg13g2_buf_2

# routing
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
