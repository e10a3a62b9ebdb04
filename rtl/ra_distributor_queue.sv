module ra_distributor_queue
  import ra_pkg::*;
(
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       rst_n,
  input  logic                       write_offered,
  input  logic [1:0]                 write_count,
  input  logic [OPERATION_WIDTH-1:0] write_first,
  input  logic [OPERATION_WIDTH-1:0] write_second,
  output logic                       room_one,
  output logic                       room_two,
  input  logic                       lane_credit,
  output logic                       link_valid,
  output logic [OPERATION_WIDTH-1:0] link_data,
  output logic                       clock_request
);

  // the credits match the lane input queue
  localparam int DEPTH = 8;
  localparam int CREDITS = QUEUE_DEPTH;

  logic [OPERATION_WIDTH-1:0] entries [DEPTH];
  logic [2:0]                 write_pointer;
  logic [2:0]                 second_pointer;
  logic [2:0]                 read_pointer;
  logic [3:0]                 count;
  logic [3:0]                 count_next;
  logic                       room_one_next;
  logic                       room_two_next;
  logic [3:0]                 credits;
  logic                       credit_return;
  logic                       launch;
  logic                       room_settled;

  assign second_pointer = write_pointer + 3'd1;
  assign launch = (count != 4'd0) && (credits != 4'd0);

  // The write count arrives late, so the count and the room flags are
  // prepared for each change and chosen by it at the end.
  always_comb begin
    case ({write_count, launch})
      3'b001: begin
        count_next = count - 4'd1;
        room_one_next = 1'b1;
        room_two_next = (count <= 4'(DEPTH - 1));
      end
      3'b010: begin
        count_next = count + 4'd1;
        room_one_next = (count <= 4'(DEPTH - 2));
        room_two_next = (count <= 4'(DEPTH - 3));
      end
      3'b100: begin
        count_next = count + 4'd2;
        room_one_next = (count <= 4'(DEPTH - 3));
        room_two_next = (count <= 4'(DEPTH - 4));
      end
      3'b101: begin
        count_next = count + 4'd1;
        room_one_next = (count <= 4'(DEPTH - 2));
        room_two_next = (count <= 4'(DEPTH - 3));
      end
      default: begin
        count_next = count;
        room_one_next = (count <= 4'(DEPTH - 1));
        room_two_next = (count <= 4'(DEPTH - 2));
      end
    endcase
  end

  // queue pointers and room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      if (write_count != 2'd0) begin
        write_pointer <= write_pointer + 3'(write_count);
      end
      if (launch) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      room_one <= room_one_next;
      room_two <= room_two_next;
    end
  end

  // Entries take two writes a cycle. The data choice leaves out the write
  // count, which comes late.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_here;

    assign write_here = ((write_count != 2'd0) && (write_pointer == 3'(index))) || ((write_count == 2'd2) && (second_pointer == 3'(index)));

    always_ff @(posedge clk) begin
      if (write_here) begin
        entries[index] <= (write_pointer == 3'(index)) ? write_first : write_second;
      end
    end
  end

  // The credit return register runs on the free clock, so that a credit
  // that reaches a stopped unit is held until the unit clock runs.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  // credits of the lane input queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits + 4'(credit_return) - 4'(launch);
    end
  end

  // launch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      link_data <= entries[read_pointer];
    end
  end

  // The unit clock runs while a beat may write here, while entries wait or a
  // credit returns, for the edge that drops the link valid, and while the
  // room flags are behind the count after reset.
  assign room_settled = (room_one == (count <= 4'(DEPTH - 1))) && (room_two == (count <= 4'(DEPTH - 2)));
  assign clock_request = write_offered || (count != 4'd0) || credit_return || link_valid || !room_settled;

  // checks
  no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n)
    (count + 4'(write_count)) <= 4'(DEPTH));

  credits_in_bounds: assert property (@(posedge free_clk) disable iff (!rst_n)
    credits <= 4'(CREDITS));

  write_count_legal: assert property (@(posedge free_clk) disable iff (!rst_n)
    write_count != 2'd3);

  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    ((write_count != 2'd0) || launch || credit_return || (count_next != count) || (room_one_next != room_one) || (room_two_next != room_two) || (link_valid != launch)) |-> clock_request);

endmodule
