`timescale 1ns/1ps
module ra_lane_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_credit;
  logic        kill_valid;
  logic        kill_set;
  logic [7:0]  kill_index;
  logic        kill_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_credit;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic        idle;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  ra_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .kill_valid(kill_valid),
    .kill_set(kill_set),
    .kill_index(kill_index),
    .kill_credit(kill_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .idle(idle),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [5:0] controls = {mbist_fail, mbist_done, idle, res_valid, kill_valid, in_credit};
  localparam string NAMES [6] = '{"in_credit", "kill_valid", "res_valid", "idle", "mbist_done", "mbist_fail"};

  real clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 7.518;
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("xcheck: clk %0.3f ns", clk_period);
    #(1.37);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // checks from the release of the reset on
  bit checked;
  int reset_edges;
  int samples;
  int unknown_count [6];
  realtime unknown_first [6];

  always @(posedge clk) if (rst_n === 1'b0) reset_edges++;

  always @(negedge clk) begin
    if (checked) begin
      samples++;
      for (int index = 0; index < 6; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) begin
            unknown_first[index] = $realtime;
            $display("xcheck: %s = %b at %0.3f ns", NAMES[index], controls[index], $realtime);
          end
          unknown_count[index]++;
        end
      end
    end
  end

  initial begin
    int unknowns;
    checked = 1'b0;
    reset_edges = 0;
    samples = 0;
    for (int index = 0; index < 6; index++) unknown_count[index] = 0;

    // every input unknown at power-up, then idle values with the reset asserted
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = 'x;
    kill_credit = 1'bx;
    res_credit = 1'bx;
    mbist_start = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #(0.5);
    if (!$isunknown(controls)) begin
      $display("XCHECK FAIL (the outputs are known before any reset, so the run did not start from X)");
      $fatal(1, "four-state reset check did not start from X");
    end
    #(0.5);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    kill_credit = 1'b0;
    res_credit = 1'b0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // the reset at its minimum length, released between clock edges
    #(RESET_CYCLES * clk_period + 1.0);
    rst_n = 1'b1;
    checked = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns after %0d clk edges", $realtime, reset_edges);

    repeat (RUN_CYCLES) @(posedge clk);
    unknowns = 0;
    for (int index = 0; index < 6; index++) begin
      if (unknown_count[index] != 0) $display("xcheck: %s unknown in %0d samples from %0.3f ns", NAMES[index], unknown_count[index], unknown_first[index]);
      unknowns += unknown_count[index];
    end
    $display("xcheck: %0d clk samples after release, idle %b", samples, idle);
    if (samples == 0) begin
      $display("XCHECK FAIL (never sampled)");
      $error("four-state reset check did not sample");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL (%0d unknown samples)", unknowns);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
