module ra_results
  import ra_pkg::*;
(
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         rst_n,
  input  logic [3:0]                   lane_result_valid,
  input  logic [3:0][RESULT_WIDTH-1:0] lane_result_data,
  output logic [3:0]                   lane_result_credit,
  output logic                         push_valid,
  output logic [RESULT_WIDTH-1:0]      push_data,
  input  logic                         push_ready,
  output logic                         clock_request
);

  logic [3:0]                   queued;
  logic [3:0][RESULT_WIDTH-1:0] queue_head;
  logic [3:0]                   take;
  logic [3:0]                   head_device;
  logic [3:0]                   at_end;
  logic [3:0]                   ready;
  logic [3:0]                   queue_request;

  logic [1:0]                   last_lane;
  logic                         locked;
  logic                         selected;
  logic [1:0]                   selected_lane;
  logic [RESULT_WIDTH-1:0]      selected_word;
  logic                         sweep_end;
  logic                         load;
  logic                         emit;
  logic                         emit_device;
  logic [10:0]                  device_count;
  logic [RESULT_WIDTH-1:0]      end_word;

  // result queues, each word with its kind decoded on the way in
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic [RESULT_WIDTH+1:0] queue_in;
    logic [RESULT_WIDTH+1:0] queue_out;

    assign queue_in = {(lane_result_data[lane][63:60] == RES_LANE_END), (lane_result_data[lane][63:60] == RES_DEVICE), lane_result_data[lane]};

    ra_link_queue #(
      .WIDTH(RESULT_WIDTH + 2),
      .DEPTH(LINK_CREDITS)
    ) u_queue (
      .clk(clk),
      .free_clk(free_clk),
      .rst_n(rst_n),
      .in_valid(lane_result_valid[lane]),
      .in_data(queue_in),
      .out_valid(queued[lane]),
      .out_data(queue_out),
      .out_take(take[lane]),
      .credit(lane_result_credit[lane]),
      .clock_request(queue_request[lane])
    );

    assign queue_head[lane] = queue_out[RESULT_WIDTH-1:0];
    assign head_device[lane] = queue_out[RESULT_WIDTH];

    // a lane at its end-of-sweep word waits for the others
    assign at_end[lane] = queued[lane] && queue_out[RESULT_WIDTH+1];
    assign ready[lane] = queued[lane] && !queue_out[RESULT_WIDTH+1];
  end

  // Round robin over the lanes with a word ready. The choice holds from a
  // device's first word to its last, so that its words stay together.
  always_comb begin
    selected = 1'b0;
    selected_lane = last_lane;
    if (locked) begin
      selected = ready[last_lane];
    end else begin
      for (int offset = 1; offset <= 4; offset++) begin
        if (!selected && ready[2'(last_lane + 2'(offset))]) begin
          selected = 1'b1;
          selected_lane = 2'(last_lane + 2'(offset));
        end
      end
    end
  end

  assign sweep_end = (&at_end) && !locked;

  // device bits 1:0 take the lane number
  always_comb begin
    selected_word = queue_head[selected_lane];
    selected_word[49:48] = selected_lane;
  end

  assign end_word = {RES_END, 1'b0, 1'b1, 10'd0, 37'd0, device_count};

  // output register, loaded when empty or when the fifo takes its word
  assign load = !push_valid || push_ready;
  assign emit = load && (selected || sweep_end);
  assign emit_device = selected && head_device[selected_lane];

  // the end word releases all four lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = emit && (selected ? (selected_lane == 2'(lane)) : 1'b1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (load) begin
      push_valid <= selected || sweep_end;
    end
  end

  // The data register loads while any lane has a word queued, and takes the
  // end word only when no lane has a word ready, which keeps the arbiter out
  // of the enable and the data choice.
  always_ff @(posedge clk) begin
    if (load && (|queued)) begin
      push_data <= (|ready) ? selected_word : end_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
      locked <= 1'b0;
      device_count <= 11'd0;
    end else if (emit) begin
      if (selected) begin
        last_lane <= selected_lane;
        locked <= !selected_word[58];
      end
      if (!selected) begin
        device_count <= 11'd0;
      end else if (emit_device) begin
        device_count <= device_count + 11'd1;
      end
    end
  end

  // unit clock while a word is queued or offered to the fifo
  assign clock_request = (|queue_request) || push_valid;

  // checks
  no_end_inside_device: assert property (@(posedge free_clk) disable iff (!rst_n)
    locked |-> !at_end[last_lane]);

  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (emit || (load && ((|queued) || (push_valid != (selected || sweep_end))))) |-> clock_request);

endmodule
