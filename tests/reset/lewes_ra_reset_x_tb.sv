`timescale 1ns/1ps
module lewes_ra_reset_x_tb;

  localparam real HOST_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        fail_valid;
  logic        fail_ready;
  logic [95:0] fail_data;
  logic        kill_valid;
  logic [9:0]  kill_device;
  logic        host_clk;
  logic        host_rst_n;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        tck;
  logic        trst_n;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  lewes_ra dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_data(fail_data),
    .kill_valid(kill_valid),
    .kill_device(kill_device),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // lane outputs, taken at the lane instances' ports
  wire [3:0] lane_in_credit = {dut.u_lane3.in_credit, dut.u_lane2.in_credit, dut.u_lane1.in_credit, dut.u_lane0.in_credit};
  wire [3:0] lane_kill_valid = {dut.u_lane3.kill_valid, dut.u_lane2.kill_valid, dut.u_lane1.kill_valid, dut.u_lane0.kill_valid};
  wire [3:0] lane_res_valid = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};
  wire [3:0] lane_idle = {dut.u_lane3.idle, dut.u_lane2.idle, dut.u_lane1.idle, dut.u_lane0.idle};

  // clocks at unrelated phases
  real clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 7.518;
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("xcheck: clk %0.3f ns, host_clk %0.3f ns, tck %0.3f ns", clk_period, HOST_PERIOD, TCK_PERIOD);
    #(1.37);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    host_clk = 1'b0;
    #(3.11);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #(7.73);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // checks from the release of each reset on
  bit core_checked;
  bit host_checked;
  bit tap_checked;
  int core_reset_edges;
  int host_reset_edges;
  int tap_reset_edges;
  int unknowns;
  int core_samples;
  int host_samples;
  int tap_samples;

  int unknown_count [string];
  realtime unknown_first [string];

  task automatic report_unknown(string name, logic [3:0] value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      $display("xcheck: %s = %b at %0.3f ns", name, value, $realtime);
    end
    unknown_count[name]++;
  endtask

  always @(posedge clk) if (rst_n === 1'b0) core_reset_edges++;
  always @(posedge host_clk) if (host_rst_n === 1'b0) host_reset_edges++;
  always @(posedge tck) if (trst_n === 1'b0) tap_reset_edges++;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(fail_ready)) report_unknown("fail_ready", {3'b0, fail_ready});
      if ($isunknown(kill_valid)) report_unknown("kill_valid", {3'b0, kill_valid});
      if ($isunknown(lane_in_credit)) report_unknown("u_lane[3:0].in_credit", lane_in_credit);
      if ($isunknown(lane_kill_valid)) report_unknown("u_lane[3:0].kill_valid", lane_kill_valid);
      if ($isunknown(lane_res_valid)) report_unknown("u_lane[3:0].res_valid", lane_res_valid);
      if ($isunknown(lane_idle)) report_unknown("u_lane[3:0].idle", lane_idle);
    end
  end

  always @(negedge host_clk) begin
    if (host_checked) begin
      host_samples++;
      if ($isunknown(res_valid)) report_unknown("res_valid", {3'b0, res_valid});
    end
  end

  always @(posedge tck) begin
    if (tap_checked) begin
      tap_samples++;
      if ($isunknown(tap_tdo)) report_unknown("tap_tdo", {3'b0, tap_tdo});
    end
  end

  initial begin
    core_checked = 1'b0;
    host_checked = 1'b0;
    tap_checked = 1'b0;
    unknowns = 0;
    core_reset_edges = 0;
    host_reset_edges = 0;
    tap_reset_edges = 0;
    core_samples = 0;
    host_samples = 0;
    tap_samples = 0;

    // every input unknown at power-up, then idle values with all resets asserted
    rst_n = 1'bx;
    host_rst_n = 1'bx;
    trst_n = 1'bx;
    fail_valid = 1'bx;
    fail_data = 'x;
    res_ready = 1'bx;
    tap_tms = 1'bx;
    tap_tdi = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #(0.5);
    if (!$isunknown(fail_ready) || !$isunknown(lane_idle)) begin
      $display("XCHECK FAIL (the outputs are known before any reset, so the run did not start from X)");
      $fatal(1, "four-state reset check did not start from X");
    end
    #(0.5);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    trst_n = 1'b0;
    fail_valid = 1'b0;
    fail_data = '0;
    res_ready = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Each reset is held for its minimum length and released between clock edges. The core and host resets
    // last eight cycles of the slower of clk and host_clk.
    fork
      begin
        #(RESET_CYCLES * (clk_period > HOST_PERIOD ? clk_period : HOST_PERIOD));
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        core_checked = 1'b1;
        host_checked = 1'b1;
        $display("xcheck: rst_n and host_rst_n released at %0.3f ns after %0d clk and %0d host_clk edges", $realtime, core_reset_edges, host_reset_edges);
      end
      begin
        #(TAP_RESET_CYCLES * TCK_PERIOD);
        trst_n = 1'b1;
        tap_checked = 1'b1;
        $display("xcheck: trst_n released at %0.3f ns after %0d tck edges", $realtime, tap_reset_edges);
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0d clk, %0d host_clk and %0d tck samples after release, lanes idle %b", core_samples, host_samples, tap_samples, lane_idle);
    if (core_samples == 0 || host_samples == 0 || tap_samples == 0) begin
      $display("XCHECK FAIL (a domain was never sampled)");
      $error("four-state reset check did not sample every domain");
    end else if (unknowns != 0) begin
      foreach (unknown_count[name]) $display("xcheck: %s unknown in %0d samples from %0.3f ns", name, unknown_count[name], unknown_first[name]);
      $display("XCHECK FAIL (%0d unknown samples)", unknowns);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
