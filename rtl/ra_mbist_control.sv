module ra_mbist_control (
  input  logic       clk,
  input  logic       free_clk,
  input  logic       rst_n,
  input  logic       tap_start,
  output logic       start,
  input  logic [3:0] lane_done,
  input  logic [3:0] lane_fail,
  input  logic       buffer_done,
  input  logic       buffer_fail,
  input  logic       buffer_active,
  output logic [5:0] status,
  output logic       clock_request
);

  logic       start_synced;
  logic       start_seen;
  logic [3:0] lane_done_seen;
  logic [3:0] lane_fail_seen;
  logic [5:0] status_next;

  // The start synchronizer and the start register come out of reset high, so
  // that a start level still high through a core reset is never seen to rise.
  ra_sync_set u_start_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(tap_start),
    .q(start_synced)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b1;
    end else begin
      start <= start_synced;
    end
  end

  // lane status registers, on the free clock because a lane clears its
  // status a few cycles after start falls
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_seen <= 4'd0;
      lane_fail_seen <= 4'd0;
    end else begin
      lane_done_seen <= lane_done;
      lane_fail_seen <= lane_fail;
    end
  end

  // status to tck, done in bit 0
  assign status_next = {lane_fail_seen, buffer_fail, (&lane_done_seen) && buffer_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 6'd0;
      start_seen <= 1'b1;
    end else begin
      status <= status_next;
      start_seen <= start;
    end
  end

  // The unit clock runs while start is high and for one edge after it falls,
  // in which the buffer's engine ends its run and clears its status, while
  // that engine still holds the macros, and while the status must change.
  assign clock_request = start || start_seen || buffer_active || (status_next != status);

  // checks
  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (start_seen != start) |-> clock_request);

  // an engine that still holds the macros after an abort must reach its idle phase
  engine_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    buffer_active |-> clock_request);

endmodule
