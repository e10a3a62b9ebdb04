# supply nets
# The macros' periphery (VDD!) and array (VDDARRAY!) supplies share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on Metal1, horizontal straps on Metal5 and upright straps on TopMetal1, which are the lane's supply
# pins for the top level's TopMetal2 straps. The TopMetal1 straps run to the south edge, where the top level's
# own TopMetal1 straps meet them and carry current on into the spine.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 12.5 -extend_to_boundary
# The rail vias are two cuts wide. A via as wide as the strap shuts nine Metal2 and Metal4 tracks under every
# strap over the full height of the lane, a seventh of the vertical tracks, which the column and the channel
# mouths need. The rails draw little current at each strap, so the static drop stays well inside its limit.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# macro grid
# Both macros' supply pins run upright on Metal4 over their whole height, so Metal5 straps cross them close
# together and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
    -halo 0.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
