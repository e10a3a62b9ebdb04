`timescale 1ns/1ps
module lewes_ra_scan_tb;

  logic        clk;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        fail_ready;
  logic        kill_valid;
  logic [9:0]  kill_device;
  logic        res_valid;
  logic [63:0] res_data;
  logic        tap_tdo;

  scan_shift_check #(.CHAINS(9)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift mode runs clk and host_clk at the same 40 ns, so one clock drives both and every chain shifts
  // together. The TAP is not scanned and stays in reset.
  lewes_ra dut (
    .clk(clk),
    .rst_n(1'b1),
    .fail_valid(1'b0),
    .fail_ready(fail_ready),
    .fail_data(96'h0),
    .kill_valid(kill_valid),
    .kill_device(kill_device),
    .host_clk(clk),
    .host_rst_n(1'b1),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .tck(1'b0),
    .trst_n(1'b0),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
