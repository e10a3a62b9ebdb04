module ra_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  input  logic [5:0] mbist_status,
  output logic       mbist_start
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A01001;

  logic        tap_rst_n;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [5:0]  status_synced;
  logic        done_seen;
  logic [7:0]  status;

  // own reset, released on tck
  ra_reset_sync u_tap_reset (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // memory test status from clk
  for (genvar index = 0; index < 6; index++) begin : g_status_sync
    ra_sync u_status_sync (
      .clk(tck),
      .rst_n(tap_rst_n),
      .d(mbist_status[index]),
      .q(status_synced[index])
    );
  end

  // Done takes one more register, so that a fail bit set with it is never
  // read a tck cycle later than done.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= status_synced[0];
    end
  end

  assign status = {2'b00, status_synced[5:1], done_seen};

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tap_tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // data registers share one shift register, cut to the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= IDCODE_VALUE;
        MBIST_CTRL: data_shift <= {31'd0, mbist_start};
        MBIST_STATUS: data_shift <= {24'd0, status};
        default: data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift <= {tap_tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[7:0] <= {tap_tdi, data_shift[7:1]};
        default: data_shift[0] <= tap_tdi;
      endcase
    end
  end

  // memory test start level, cleared in test logic reset
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      mbist_start <= data_shift[0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end
  end

endmodule
