module ra_kill_map
  import ra_pkg::*;
(
  input  logic            clk,
  input  logic            free_clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_kill_valid,
  input  logic [3:0]      lane_kill_set,
  input  logic [3:0][7:0] lane_kill_index,
  output logic [3:0]      lane_kill_credit,
  output logic            kill_valid,
  output logic [9:0]      kill_device,
  output logic            clock_request
);

  logic [3:0]      queued;
  logic [3:0][8:0] queue_head;
  logic [3:0]      take;
  logic [3:0]      marked;
  logic [3:0]      queue_request;

  logic [1:0]      last_lane;
  logic            selected;
  logic [1:0]      selected_lane;
  logic [8:0]      selected_entry;
  logic            selected_set;
  logic [9:0]      device;
  logic            pending;
  logic            pending_set;
  logic [9:0]      pending_device;
  logic [31:0]     word_select;
  logic [31:0]     word;
  logic [31:0]     word_next;
  logic            event_valid;

  logic [31:0]     map [32];

  // kill queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    ra_link_queue #(
      .WIDTH(9),
      .DEPTH(LINK_CREDITS)
    ) u_queue (
      .clk(clk),
      .free_clk(free_clk),
      .rst_n(rst_n),
      .in_valid(lane_kill_valid[lane]),
      .in_data({lane_kill_set[lane], lane_kill_index[lane]}),
      .out_valid(queued[lane]),
      .out_data(queue_head[lane]),
      .out_take(take[lane]),
      .credit(lane_kill_credit[lane]),
      .clock_request(queue_request[lane])
    );

    logic [9:0] head_device;

    // Each queue head looks up its own map bit, in parallel with the
    // arbiter. A lane owns every fourth bit, so this costs no more than one
    // lookup after the arbiter. The update of the last cycle is not yet in
    // the map and is taken from the pending register.
    assign head_device = {queue_head[lane][7:0], 2'(lane)};
    assign marked[lane] = (pending && (pending_device == head_device)) ? pending_set : map[head_device[9:5]][head_device[4:0]];
  end

  // round robin from the lane after the last one served
  always_comb begin
    selected = 1'b0;
    selected_lane = last_lane;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!selected && queued[2'(last_lane + 2'(offset))]) begin
        selected = 1'b1;
        selected_lane = 2'(last_lane + 2'(offset));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = selected && (selected_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (selected) begin
      last_lane <= selected_lane;
    end
  end

  // the selected request
  assign selected_entry = queue_head[selected_lane];
  assign selected_set = selected_entry[8];
  assign device = {selected_entry[7:0], selected_lane};
  assign event_valid = selected && selected_set && !marked[selected_lane];

  // The map is written one cycle after the request, from a register, so
  // that neither the word enables nor their data wait for the arbiter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_set <= 1'b0;
      pending_device <= 10'd0;
    end else if (selected) begin
      pending_set <= selected_set;
      pending_device <= device;
    end
  end

  // the pending word and its new value
  always_comb begin
    word = 32'd0;
    for (int index = 0; index < 32; index++) begin
      word_select[index] = pending && (pending_device[9:5] == 5'(index));
      word = word | (word_select[index] ? map[index] : 32'd0);
    end
    word_next = word;
    word_next[pending_device[4:0]] = pending_set;
  end

  // each word is written whole under its own enable
  for (genvar index = 0; index < 32; index++) begin : g_word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        map[index] <= 32'd0;
      end else if (word_select[index]) begin
        map[index] <= word_next;
      end
    end
  end

  // kill event register; the pending register holds its device
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_valid <= 1'b0;
    end else begin
      kill_valid <= event_valid;
    end
  end

  assign kill_device = pending_device;

  // The unit clock runs while a kill is queued and in the cycle after each
  // take, when the queue's credit, the map write and the kill port register
  // all load, so the queues' own requests cover the whole map.
  assign clock_request = |queue_request;

  // checks
  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (selected || pending || (kill_valid != event_valid)) |-> clock_request);

endmodule
