module lewes_ra
  import ra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [95:0] fail_data,
  output logic        kill_valid,
  output logic [9:0]  kill_device,
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic                            core_rst_n;
  logic                            host_side_rst_n;

  logic                            buffer_clk;
  logic                            kill_clk;
  logic                            results_clk;
  logic                            results_host_clk;
  logic                            mbist_clk;
  logic                            buffer_request;
  logic                            distributor_request;
  logic                            kill_request;
  logic                            results_request;
  logic                            fifo_write_request;
  logic                            fifo_read_request;
  logic                            mbist_request;

  logic                            buffer_room;
  logic                            beat_valid;
  logic [95:0]                     beat_data;
  logic                            head_valid;
  logic [95:0]                     head_data;
  logic [3:0][1:0]                 head_needed;
  logic [3:0]                      head_first_slot0;
  logic                            head_packet;
  logic                            head_end_test;
  logic                            head_take;

  logic [3:0]                      lane_in_valid;
  logic [3:0][OPERATION_WIDTH-1:0] lane_in_data;
  logic [3:0]                      lane_in_credit;
  logic [3:0]                      lane_kill_valid;
  logic [3:0]                      lane_kill_set;
  logic [3:0][INDEX_WIDTH-1:0]     lane_kill_index;
  logic [3:0]                      lane_kill_credit;
  logic [3:0]                      lane_result_valid;
  logic [3:0][RESULT_WIDTH-1:0]    lane_result_data;
  logic [3:0]                      lane_result_credit;
  logic [3:0]                      lane_mbist_done;
  logic [3:0]                      lane_mbist_fail;

  logic                            push_valid;
  logic [RESULT_WIDTH-1:0]         push_data;
  logic                            push_ready;

  logic                            tap_mbist_start;
  logic                            mbist_start;
  logic                            buffer_mbist_done;
  logic                            buffer_mbist_fail;
  logic                            buffer_mbist_active;
  logic [5:0]                      mbist_status;

  // resets
  ra_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ra_reset_sync u_host_reset (
    .clk(host_clk),
    .rst_n_in(host_rst_n),
    .test_mode(test_mode),
    .rst_n_out(host_side_rst_n)
  );

  // unit clock gates
  // Each enable is made in its own unit, from that unit's registers and from
  // the input, credit and handshake registers in front of it, which stay on
  // clk. A beat, kill, credit or result word that reaches a stopped unit is
  // held there, and the enable is up in the cycle before the unit must load.
  ra_clock_gate u_buffer_clock_gate (
    .clk(clk),
    .enable(buffer_request || distributor_request),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  ra_clock_gate u_kill_clock_gate (
    .clk(clk),
    .enable(kill_request),
    .test_enable(scan_en),
    .gated_clk(kill_clk)
  );

  ra_clock_gate u_results_clock_gate (
    .clk(clk),
    .enable(results_request || fifo_write_request),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  ra_clock_gate u_results_host_clock_gate (
    .clk(host_clk),
    .enable(fifo_read_request),
    .test_enable(scan_en),
    .gated_clk(results_host_clk)
  );

  ra_clock_gate u_mbist_clock_gate (
    .clk(clk),
    .enable(mbist_request),
    .test_enable(scan_en),
    .gated_clk(mbist_clk)
  );

  // no memory test clock once start has been low for two edges, the buffer engine has let go of its macros
  // and the status register holds what the engines report
  mbist_clock_rests: assert property (@(posedge clk) disable iff (!core_rst_n)
    (!mbist_start && !$past(mbist_start) && !buffer_mbist_active
     && (mbist_status == {$past(lane_mbist_fail), buffer_mbist_fail, (&$past(lane_mbist_done)) && buffer_mbist_done}))
    |-> !mbist_request);

  // fail path
  ra_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_data(fail_data),
    .buffer_room(buffer_room),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  ra_fail_buffer u_buffer (
    .clk(buffer_clk),
    .free_clk(clk),
    .mbist_clk(mbist_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .room(buffer_room),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_needed(head_needed),
    .head_first_slot0(head_first_slot0),
    .head_packet(head_packet),
    .head_end_test(head_end_test),
    .head_take(head_take),
    .mbist_start(mbist_start),
    .mbist_done(buffer_mbist_done),
    .mbist_fail(buffer_mbist_fail),
    .mbist_active(buffer_mbist_active),
    .clock_request(buffer_request)
  );

  ra_distributor u_distributor (
    .clk(buffer_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_needed(head_needed),
    .head_first_slot0(head_first_slot0),
    .head_packet(head_packet),
    .head_end_test(head_end_test),
    .head_take(head_take),
    .lane_credit(lane_in_credit),
    .lane_valid(lane_in_valid),
    .lane_data(lane_in_data),
    .clock_request(distributor_request)
  );

  // analysis lanes
  ra_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane_in_valid[0]),
    .in_data(lane_in_data[0]),
    .in_credit(lane_in_credit[0]),
    .kill_valid(lane_kill_valid[0]),
    .kill_set(lane_kill_set[0]),
    .kill_index(lane_kill_index[0]),
    .kill_credit(lane_kill_credit[0]),
    .res_valid(lane_result_valid[0]),
    .res_data(lane_result_data[0]),
    .res_credit(lane_result_credit[0]),
    .mbist_start(mbist_start),
    .mbist_done(lane_mbist_done[0]),
    .mbist_fail(lane_mbist_fail[0]),
    .idle(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out()
  );

  ra_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane_in_valid[1]),
    .in_data(lane_in_data[1]),
    .in_credit(lane_in_credit[1]),
    .kill_valid(lane_kill_valid[1]),
    .kill_set(lane_kill_set[1]),
    .kill_index(lane_kill_index[1]),
    .kill_credit(lane_kill_credit[1]),
    .res_valid(lane_result_valid[1]),
    .res_data(lane_result_data[1]),
    .res_credit(lane_result_credit[1]),
    .mbist_start(mbist_start),
    .mbist_done(lane_mbist_done[1]),
    .mbist_fail(lane_mbist_fail[1]),
    .idle(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out()
  );

  ra_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane_in_valid[2]),
    .in_data(lane_in_data[2]),
    .in_credit(lane_in_credit[2]),
    .kill_valid(lane_kill_valid[2]),
    .kill_set(lane_kill_set[2]),
    .kill_index(lane_kill_index[2]),
    .kill_credit(lane_kill_credit[2]),
    .res_valid(lane_result_valid[2]),
    .res_data(lane_result_data[2]),
    .res_credit(lane_result_credit[2]),
    .mbist_start(mbist_start),
    .mbist_done(lane_mbist_done[2]),
    .mbist_fail(lane_mbist_fail[2]),
    .idle(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out()
  );

  ra_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(lane_in_valid[3]),
    .in_data(lane_in_data[3]),
    .in_credit(lane_in_credit[3]),
    .kill_valid(lane_kill_valid[3]),
    .kill_set(lane_kill_set[3]),
    .kill_index(lane_kill_index[3]),
    .kill_credit(lane_kill_credit[3]),
    .res_valid(lane_result_valid[3]),
    .res_data(lane_result_data[3]),
    .res_credit(lane_result_credit[3]),
    .mbist_start(mbist_start),
    .mbist_done(lane_mbist_done[3]),
    .mbist_fail(lane_mbist_fail[3]),
    .idle(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out()
  );

  // kill events
  ra_kill_map u_kill_map (
    .clk(kill_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .lane_kill_valid(lane_kill_valid),
    .lane_kill_set(lane_kill_set),
    .lane_kill_index(lane_kill_index),
    .lane_kill_credit(lane_kill_credit),
    .kill_valid(kill_valid),
    .kill_device(kill_device),
    .clock_request(kill_request)
  );

  // results
  ra_results u_results (
    .clk(results_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .lane_result_valid(lane_result_valid),
    .lane_result_data(lane_result_data),
    .lane_result_credit(lane_result_credit),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .clock_request(results_request)
  );

  ra_result_fifo u_result_fifo (
    .clk(results_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .write_request(fifo_write_request),
    .host_clk(results_host_clk),
    .host_free_clk(host_clk),
    .host_rst_n(host_side_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .read_request(fifo_read_request)
  );

  // test access and memory test
  ra_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .mbist_status(mbist_status),
    .mbist_start(tap_mbist_start)
  );

  ra_mbist_control u_mbist_control (
    .clk(mbist_clk),
    .free_clk(clk),
    .rst_n(core_rst_n),
    .tap_start(tap_mbist_start),
    .start(mbist_start),
    .lane_done(lane_mbist_done),
    .lane_fail(lane_mbist_fail),
    .buffer_done(buffer_mbist_done),
    .buffer_fail(buffer_mbist_fail),
    .buffer_active(buffer_mbist_active),
    .status(mbist_status),
    .clock_request(mbist_request)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
