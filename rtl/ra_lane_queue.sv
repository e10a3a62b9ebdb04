module ra_lane_queue
  import ra_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [OPERATION_WIDTH-1:0] in_data,
  input  logic                       take,
  output logic                       head_valid,
  output logic [OPERATION_WIDTH-1:0] head_data,
  output logic                       stored,
  output logic                       in_credit
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][OPERATION_WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]                    write_pointer;
  logic [POINTER_WIDTH-1:0]                    read_pointer;
  logic [POINTER_WIDTH:0]                      count;
  logic                                        push;
  logic                                        pop;

  // an arriving operation bypasses the queue when it is empty and the operation leaves at once
  assign stored = count != '0;
  assign head_valid = stored || in_valid;
  assign head_data = stored ? entries[read_pointer] : in_data;
  assign pop = take && stored;
  assign push = in_valid && !(take && !stored);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      in_credit <= take;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_data;
    end
  end

  // the link sends only with a credit
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) (push && !pop) |-> (count < (POINTER_WIDTH + 1)'(QUEUE_DEPTH));
  endproperty
  assert property (no_overflow);

endmodule
