module ra_beat_decode
  import ra_pkg::*;
(
  input  logic [95:0]     beat,
  output logic [3:0][1:0] needed,
  output logic [3:0]      first_slot0,
  output logic            packet,
  output logic            end_test
);

  logic       slot0_used;
  logic       slot1_used;
  logic       configure;
  logic [1:0] slot0_lane;
  logic [1:0] slot1_lane;

  // fields of the beat
  assign slot0_used = beat[7:0] != 8'd0;
  assign slot1_used = beat[55:48] != 8'd0;
  assign packet = !slot0_used && !slot1_used;
  assign configure = packet && (beat[95:92] == OPCODE_CFG_DEVICE);
  assign end_test = packet && (beat[95:92] == OPCODE_END_TEST);
  assign slot0_lane = beat[39:38];
  assign slot1_lane = beat[87:86];

  // entries in each lane queue, and whether slot 0 comes first
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_slot0[lane] = slot0_used && (slot0_lane == 2'(lane));
      if (end_test) begin
        needed[lane] = 2'd1;
      end else if (configure) begin
        needed[lane] = 2'(slot0_lane == 2'(lane));
      end else begin
        needed[lane] = 2'(slot0_used && (slot0_lane == 2'(lane))) + 2'(slot1_used && (slot1_lane == 2'(lane)));
      end
    end
  end

endmodule
