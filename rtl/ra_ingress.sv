module ra_ingress
  import ra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fail_valid,
  output logic        fail_ready,
  input  logic [95:0] fail_data,
  input  logic        buffer_room,
  output logic        beat_valid,
  output logic [95:0] beat_data
);

  logic       accept;
  logic       packet;
  logic [3:0] opcode;
  logic       effective;

  assign accept = fail_valid && fail_ready;

  // No-operation and reserved packets are dropped here, so that they take no
  // buffer entry and cause no macro access.
  assign packet = (fail_data[7:0] == 8'd0) && (fail_data[55:48] == 8'd0);
  assign opcode = fail_data[95:92];
  assign effective = !packet || (opcode == OPCODE_CFG_DEVICE) || (opcode == OPCODE_END_TEST);

  // ready from buffer space
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fail_ready <= buffer_room;
      beat_valid <= accept && effective;
    end
  end

  // link register
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= fail_data;
    end
  end

endmodule
