module ra_lane
  import ra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        in_credit,
  output logic        kill_valid,
  output logic        kill_set,
  output logic [7:0]  kill_index,
  input  logic        kill_credit,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_credit,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic                       lane_rst_n;
  logic                       gated_clk;
  logic                       clock_enable;

  logic                       in_valid_1;
  logic [OPERATION_WIDTH-1:0] in_data_1;
  logic                       kill_credit_1;
  logic                       res_credit_1;
  logic                       mbist_start_1;
  logic                       mbist_start_seen;

  logic                       head_valid;
  logic [OPERATION_WIDTH-1:0] head_data;
  operation_t                 head_op;
  logic                       queue_stored;
  logic                       take;
  logic                       head_passes;
  logic                       head_ends;

  logic                       walk_active;
  logic                       walk_sweeping;
  logic [INDEX_WIDTH-1:0]     walk_index;
  logic                       walk_step;
  logic                       sweep_start;

  logic                       issue_valid;
  operation_t                 issue_op;
  logic                       advance;
  logic [2:0]                 inflight;
  logic                       pipe_busy;
  logic                       kill_room;

  logic                       rd_en;
  logic [INDEX_WIDTH-1:0]     rd_addr;
  logic [MEMORY_WIDTH-1:0]    rd_data;
  logic                       wr_en;
  logic [INDEX_WIDTH-1:0]     wr_addr;
  logic [MEMORY_WIDTH-1:0]    wr_data;
  logic [MEMORY_WIDTH-1:0]    read_word;

  logic                       bist_en;
  logic                       bist_rd_en;
  logic [INDEX_WIDTH-1:0]     bist_rd_addr;
  logic                       bist_wr_en;
  logic [INDEX_WIDTH-1:0]     bist_wr_addr;
  logic [MACRO_WIDTH-1:0]     bist_wr_data;

  logic                       format_busy;
  logic                       format_sendable;
  logic                       snapshot_load;
  context_t                   snapshot;
  logic [INDEX_WIDTH-1:0]     snapshot_index;

  logic                       event_valid;
  logic                       event_set;
  logic [INDEX_WIDTH-1:0]     event_index;
  logic [2:0]                 kill_count;
  logic                       kill_pending;
  logic                       kill_sendable;

  logic                       running;
  logic                       waiting;
  logic                       next_idle;
  logic                       in_flight;

  // lane reset and clock gate
  ra_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  ra_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // boundary inputs on the free clock
  // The start register resets high, so that the engine arms only once it has seen start low after reset.
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_valid_1 <= 1'b0;
      kill_credit_1 <= 1'b0;
      res_credit_1 <= 1'b0;
      mbist_start_1 <= 1'b1;
    end else begin
      in_valid_1 <= in_valid;
      kill_credit_1 <= kill_credit;
      res_credit_1 <= res_credit;
      mbist_start_1 <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_data_1 <= in_data;
    end
  end

  // input queue
  ra_lane_queue u_queue (
    .clk(gated_clk),
    .rst_n(lane_rst_n),
    .in_valid(in_valid_1),
    .in_data(in_data_1),
    .take(take),
    .head_valid(head_valid),
    .head_data(head_data),
    .stored(queue_stored),
    .in_credit(in_credit)
  );

  assign head_op = operation_t'(head_data);

  // context walk for initialization and sweep
  ra_lane_sweep u_sweep (
    .clk(gated_clk),
    .rst_n(lane_rst_n),
    .start(sweep_start),
    .step(walk_step),
    .active(walk_active),
    .sweeping(walk_sweeping),
    .index(walk_index)
  );

  // issue from the walk first, then from the queue
  // A fail or packet issues only while the kill fifo has room for an event from every operation in flight.
  assign kill_room = (4'(kill_count) + 4'(inflight)) < 4'(KILL_FIFO_DEPTH);
  assign head_passes = (head_op.kind == KIND_FAIL) || (head_op.kind == KIND_CFG);
  assign head_ends = head_op.kind == KIND_END;

  always_comb begin
    issue_valid = 1'b0;
    issue_op = head_op;
    if (walk_active) begin
      issue_valid = !bist_en;
      issue_op = '0;
      issue_op.kind = walk_sweeping ? OP_SWEEP : OP_CLEAR;
      issue_op.index = walk_index;
    end else if (head_valid && head_passes) begin
      issue_valid = !bist_en && kill_room;
    end
  end

  // END_TEST and reserved kinds leave the queue without entering the pipeline
  assign take = !walk_active && head_valid && !bist_en && (head_passes ? (kill_room && advance) : 1'b1);
  assign sweep_start = take && head_ends;
  assign walk_step = walk_active && issue_valid && advance;

  // read-modify-write pipeline
  ra_lane_pipe u_pipe (
    .clk(gated_clk),
    .rst_n(lane_rst_n),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .advance(advance),
    .inflight(inflight),
    .busy(pipe_busy),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bist_rd_en(bist_rd_en),
    .read_word(read_word),
    .format_busy(format_busy),
    .snapshot_load(snapshot_load),
    .snapshot(snapshot),
    .snapshot_index(snapshot_index),
    .event_valid(event_valid),
    .event_set(event_set),
    .event_index(event_index)
  );

  // context macros, bits 32k+31:32k in macro k
  for (genvar k = 0; k < MACROS; k++) begin : g_memory
    ra_sram_2p u_sram (
      .clk(gated_clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data[MACRO_WIDTH*k +: MACRO_WIDTH]),
      .bist_en(bist_en),
      .bist_rd_en(bist_rd_en),
      .bist_rd_addr(bist_rd_addr),
      .bist_wr_en(bist_wr_en),
      .bist_wr_addr(bist_wr_addr),
      .bist_wr_data(bist_wr_data)
    );
  end

  // memory bist, comparing the read-data register
  ra_mbist #(
    .MACROS(MACROS),
    .READ_REGISTERED(1'b1)
  ) u_mbist (
    .clk(gated_clk),
    .rst_n(lane_rst_n),
    .start(mbist_start_1),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_rd_addr),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_wr_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_data(read_word)
  );

  // kill link
  ra_lane_kill u_kill (
    .clk(gated_clk),
    .free_clk(clk),
    .rst_n(lane_rst_n),
    .event_valid(event_valid),
    .event_set(event_set),
    .event_index(event_index),
    .credit_return(kill_credit_1),
    .kill_valid(kill_valid),
    .kill_set(kill_set),
    .kill_index(kill_index),
    .count(kill_count),
    .pending(kill_pending),
    .sendable(kill_sendable)
  );

  // result link
  ra_result_format u_result (
    .clk(gated_clk),
    .free_clk(clk),
    .rst_n(lane_rst_n),
    .load(snapshot_load),
    .snapshot(snapshot),
    .index(snapshot_index),
    .credit_return(res_credit_1),
    .res_valid(res_valid),
    .res_data(res_data),
    .busy(format_busy),
    .sendable(format_sendable)
  );

  // clock enable
  // Waiting for a credit needs no clock. The gate opens for one-cycle outputs to drop and for idle to change.
  assign in_flight = in_valid_1 || queue_stored || pipe_busy || walk_active || bist_en;
  assign running = in_flight || (mbist_start_1 != mbist_start_seen) || in_credit || kill_valid || res_valid || kill_sendable || format_sendable;
  assign waiting = kill_pending || format_busy;
  assign next_idle = !(running || waiting);
  assign clock_enable = running || (next_idle != idle);

  always_ff @(posedge gated_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      idle <= 1'b0;
      mbist_start_seen <= 1'b1;
    end else begin
      idle <= next_idle;
      mbist_start_seen <= mbist_start_1;
    end
  end

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // no macro access while the lane has nothing to do
  property macros_quiet;
    @(posedge clk) disable iff (!lane_rst_n) !in_flight |-> !(rd_en || wr_en || bist_rd_en || bist_wr_en);
  endproperty
  assert property (macros_quiet);

  // the macros have no collision logic, so a read never meets a write of its address
  property no_collision;
    @(posedge clk) disable iff (!lane_rst_n) (rd_en && wr_en) |-> (rd_addr != wr_addr);
  endproperty
  assert property (no_collision);

  // credit counters on the free clock count only sends made on a gated edge
  property sends_clocked;
    @(posedge clk) disable iff (!lane_rst_n) (kill_sendable || format_sendable || event_valid) |-> clock_enable;
  endproperty
  assert property (sends_clocked);

endmodule
