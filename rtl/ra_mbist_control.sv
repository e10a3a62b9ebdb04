module ra_mbist_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tap_start,
  output logic       start,
  input  logic [3:0] lane_done,
  input  logic [3:0] lane_fail,
  input  logic       buffer_done,
  input  logic       buffer_fail,
  output logic [5:0] status
);

  logic       start_synced;
  logic [3:0] lane_done_seen;
  logic [3:0] lane_fail_seen;

  // The start synchronizer and the start register come out of reset high, so
  // that a start level still high through a core reset is never seen to rise.
  ra_sync_set u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_start),
    .q(start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b1;
    end else begin
      start <= start_synced;
    end
  end

  // lane status registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_seen <= 4'd0;
      lane_fail_seen <= 4'd0;
    end else begin
      lane_done_seen <= lane_done;
      lane_fail_seen <= lane_fail;
    end
  end

  // status to tck, done in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 6'd0;
    end else begin
      status <= {lane_fail_seen, buffer_fail, (&lane_done_seen) && buffer_done};
    end
  end

endmodule
