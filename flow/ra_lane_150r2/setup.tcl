source flow/ra_lane_150b2/setup.tcl

# the 16-bit macro's views, after the 32-bit macro's
set sram16 RM_IHPSG13_2P_256x16_c2_bm_bist
lappend cell_lefs $kit/sg13g2_sram/lef/$sram16.lef
dict lappend libraries slow $kit/sg13g2_sram/lib/${sram16}_slow_1p08V_125C.lib
dict lappend libraries typ $kit/sg13g2_sram/lib/${sram16}_typ_1p20V_25C.lib
dict lappend libraries fast $kit/sg13g2_sram/lib/${sram16}_fast_1p32V_m55C.lib
