module ra_lane_sweep
  import ra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   step,
  output logic                   active,
  output logic                   sweeping,
  output logic [INDEX_WIDTH-1:0] index
);

  // after reset the walk clears every context, after END_TEST it sweeps them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      sweeping <= 1'b0;
      index <= '0;
    end else if (start) begin
      active <= 1'b1;
      sweeping <= 1'b1;
      index <= '0;
    end else if (step) begin
      index <= index + 1'b1;
      if (index == '1) begin
        active <= 1'b0;
      end
    end
  end

endmodule
