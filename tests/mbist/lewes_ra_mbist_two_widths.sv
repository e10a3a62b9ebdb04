// Derivative R2 holds macros of two widths, and each takes the fault model of its own width.
config lewes_ra_mbist_two_widths_config;
  design work.lewes_ra_mbist_tb;
  default liblist work;
  cell RM_IHPSG13_2P_256x32_c2_bm_bist use sram_fault_config:config;
  cell RM_IHPSG13_2P_256x16_c2_bm_bist use sram16_fault_config:config;
endconfig

config sram16_fault_config;
  design fault.RM_IHPSG13_2P_256x16_c2_bm_bist;
  default liblist work;
endconfig
