module ra_distributor
  import ra_pkg::*;
(
  input  logic                            clk,
  input  logic                            free_clk,
  input  logic                            rst_n,
  input  logic                            head_valid,
  input  logic [95:0]                     head_data,
  input  logic [3:0][1:0]                 head_needed,
  input  logic [3:0]                      head_first_slot0,
  input  logic                            head_packet,
  input  logic                            head_end_test,
  output logic                            head_take,
  input  logic [3:0]                      lane_credit,
  output logic [3:0]                      lane_valid,
  output logic [3:0][OPERATION_WIDTH-1:0] lane_data,
  output logic                            clock_request
);

  logic [OPERATION_WIDTH-1:0]      slot0_operation;
  logic [OPERATION_WIDTH-1:0]      slot1_operation;
  logic [OPERATION_WIDTH-1:0]      packet_operation;

  logic [3:0]                      fits;
  logic [3:0]                      room_one;
  logic [3:0]                      room_two;
  logic [3:0]                      write_offered;
  logic [3:0][1:0]                 write_count;
  logic [3:0][OPERATION_WIDTH-1:0] write_first;
  logic [3:0]                      queue_request;

  // lane operations of the head beat
  assign slot0_operation = {KIND_FAIL, head_data[47:40], head_data[37:22], head_data[21:8]};
  assign slot1_operation = {KIND_FAIL, head_data[95:88], head_data[85:70], head_data[69:56]};
  assign packet_operation = head_end_test ? {KIND_END, 38'd0} : {KIND_CFG, head_data[47:40], head_data[37:33], 25'd0};

  // room in each lane queue, and the operation that enters it first
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fits[lane] = (head_needed[lane] == 2'd0) || ((head_needed[lane] == 2'd1) && room_one[lane]) || room_two[lane];
      write_first[lane] = head_packet ? packet_operation : (head_first_slot0[lane] ? slot0_operation : slot1_operation);
    end
  end

  // a beat waits until all its entries have room
  assign head_take = head_valid && (&fits);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign write_offered[lane] = head_valid && (head_needed[lane] != 2'd0);
    assign write_count[lane] = head_take ? head_needed[lane] : 2'd0;

    ra_distributor_queue u_queue (
      .clk(clk),
      .free_clk(free_clk),
      .rst_n(rst_n),
      .write_offered(write_offered[lane]),
      .write_count(write_count[lane]),
      .write_first(write_first[lane]),
      .write_second(slot1_operation),
      .room_one(room_one[lane]),
      .room_two(room_two[lane]),
      .lane_credit(lane_credit[lane]),
      .link_valid(lane_valid[lane]),
      .link_data(lane_data[lane]),
      .clock_request(queue_request[lane])
    );

    // no clock for a queue that is offered nothing, holds nothing and has no launch or credit under way
    queue_rests: assert property (@(posedge free_clk) disable iff (!rst_n)
      (!(head_valid && (head_needed[lane] != 2'd0)) && (u_queue.count == 4'd0) && !lane_valid[lane]
       && !$past(lane_credit[lane]) && room_one[lane] && room_two[lane]) |-> !queue_request[lane]);
  end

  assign clock_request = |queue_request;

endmodule
