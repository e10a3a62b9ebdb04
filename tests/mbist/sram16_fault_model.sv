// The faults of sram_fault_model.sv around the kit's 16-bit macro, which holds context bits 79:64 in derivative
// R2's lanes, with pins and words 16 bits wide.
`define SRAM_FAULT_CELL RM_IHPSG13_2P_256x16_c2_bm_bist
`define SRAM_FAULT_BITS 16
`include "sram_fault_body.svh"
`undef SRAM_FAULT_CELL
`undef SRAM_FAULT_BITS
