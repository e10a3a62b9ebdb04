`timescale 1ns/1ps
module ra_lane_scan_tb;

  logic        clk;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        in_credit;
  logic        kill_valid;
  logic        kill_set;
  logic [7:0]  kill_index;
  logic        res_valid;
  logic [63:0] res_data;
  logic        mbist_done;
  logic        mbist_fail;
  logic        idle;

  scan_shift_check #(.CHAINS(2)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: scan enable and test mode high, reset released, functional inputs quiet
  ra_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_data(40'h0),
    .in_credit(in_credit),
    .kill_valid(kill_valid),
    .kill_set(kill_set),
    .kill_index(kill_index),
    .kill_credit(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .idle(idle),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
