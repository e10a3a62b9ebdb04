// A stuck-at fault on one pin bit of one macro, in front of the kit's own model, or a coupling fault between two
// words of its array. It compiles into a library of its own under the kit cell's name, and the bench's
// configuration puts it around every macro of the netlists. The model's body, shared with the 16-bit macro's
// model, stands in sram_fault_body.svh.
`define SRAM_FAULT_CELL RM_IHPSG13_2P_256x32_c2_bm_bist
`define SRAM_FAULT_BITS 32
`include "sram_fault_body.svh"
`undef SRAM_FAULT_CELL
`undef SRAM_FAULT_BITS
