set design lewes_ra
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)

# views by corner, macros and the lane last
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $::env(FLOW_LANE_LEF)]
dict set libraries slow [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(FLOW_LANE_LIB)]
dict set libraries typ [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    [string map {_slow.lib _typ.lib} $::env(FLOW_LANE_LIB)]]
dict set libraries fast [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    [string map {_slow.lib _fast.lib} $::env(FLOW_LANE_LIB)]]

# floorplan
set macro_orientations {R0 MX}

# scan
# The tap keeps its own registers out of scan.
set scan_enable scan_en
set clock_gate_cell sg13g2_slgcp_1
set unscanned_clocks tck

# Chains 0 to 7 run through chain k % 2 of lane k / 2 and then a spine segment; chain 8 holds the host clock's
# registers.
# chains sweep the flops in rows of this height
set snake_row_height 20.0
set scan_clocks {clk host_clk}
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chains [list scan_in\[$chain\] scan_out\[$chain\] clk spine u_lane[expr {$chain / 2}] \
        scan_in\[[expr {$chain % 2}]\] scan_out\[[expr {$chain % 2}]\]]
}
lappend scan_chains {scan_in[8] scan_out[8] host_clk spine}
set lane_chain_file $::env(FLOW_LANE_CHAINS)

# placement and repair
# Top-level signals go up to TopMetal1, and TopMetal2 carries the supply alone.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# Each lane's clock pin stands for the flops inside it, whose arrival the lane's own report gives.
set block_clock_reports [dict create ra_lane [dict create clk [file dirname $::env(FLOW_LANE_LEF)]/final.clock.rpt]]

# timing repair
# Setup repair keeps some margin for the routes, and hold repair at both corners keeps 0.05 ns and 0.1 ns more
# into the macros.
set setup_margin 0.1
set hold_uncertainty 0.05
set hold_margin 0.05
set macro_hold_margin 0.1
# The final setup repair keeps 0.55 ns in hand. Weak gates on the spine's long wires slow down more than the
# extracted capacitance alone suggests, and the memory test's compare across the fail buffer read 0.48 ns less
# at sign-off than at the flow's last report.
set eco_setup_margin 0.55
# The final hold repair keeps 0.05 ns. Flat timing counts the port budgets from the mean arrival over every
# register, the lanes' too, which comes about 0.03 ns later at the fast corner than the top's own mean.
set eco_hold_margin 0.05
set port_buffer_cell sg13g2_buf_2

# routing
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
