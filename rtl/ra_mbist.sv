module ra_mbist #(
  parameter int MACROS = 4,
  parameter bit READ_REGISTERED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  output logic                   fail,
  output logic                   bist_en,
  output logic                   bist_rd_en,
  output logic [7:0]             bist_rd_addr,
  output logic                   bist_wr_en,
  output logic [7:0]             bist_wr_addr,
  output logic [31:0]            bist_wr_data,
  input  logic [MACROS*32-1:0]   bist_rd_data
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_OPEN = 3'd1;
  localparam logic [2:0] PHASE_RUN = 3'd2;
  localparam logic [2:0] PHASE_CLOSE = 3'd3;
  localparam logic [2:0] PHASE_QUIT = 3'd4;
  localparam logic [2:0] PHASE_DONE = 3'd5;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]            phase;
  logic                  armed;
  logic [2:0]            element;
  logic [7:0]            address;
  logic                  write_turn;
  logic                  write_value;
  logic [2:0]            expect_valid;
  logic [2:0]            expect_value;
  logic [MACROS*32-1:0]  read_word;
  logic                  mismatch;

  // march c- elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0
  logic                  element_reads;
  logic                  element_writes;
  logic                  next_down;
  logic                  element_down;
  logic                  read_now;
  logic                  last_address;
  logic [2:0]            next_element;

  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_element = element + 3'd1;
  assign next_down = (next_element == 3'd3) || (next_element == 3'd4);
  assign read_now = element_reads && !write_turn;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      armed <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_en <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      expect_valid <= 3'b000;
    end else begin
      expect_valid <= {expect_valid[1:0], 1'b0};
      if (expect_valid[2] && mismatch) begin
        fail <= 1'b1;
      end
      if (!start) begin
        armed <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        bist_rd_en <= 1'b0;
        bist_wr_en <= 1'b0;
        expect_valid <= 3'b000;
        if ((phase == PHASE_OPEN) || (phase == PHASE_RUN) || (phase == PHASE_CLOSE)) begin
          phase <= PHASE_QUIT;
        end else begin
          phase <= PHASE_IDLE;
          bist_en <= 1'b0;
        end
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (armed) begin
              armed <= 1'b0;
              fail <= 1'b0;
              bist_en <= 1'b1;
              phase <= PHASE_OPEN;
            end
          end
          PHASE_OPEN: begin
            phase <= PHASE_RUN;
          end
          PHASE_RUN: begin
            bist_rd_en <= read_now;
            bist_wr_en <= !read_now;
            expect_valid[0] <= read_now;
            if (last_address && !(read_now && element_writes) && (element == LAST_ELEMENT)) begin
              phase <= PHASE_CLOSE;
            end
          end
          PHASE_CLOSE: begin
            bist_rd_en <= 1'b0;
            bist_wr_en <= 1'b0;
            if ((expect_valid == 3'b000) && !bist_rd_en) begin
              bist_en <= 1'b0;
              done <= 1'b1;
              phase <= PHASE_DONE;
            end
          end
          PHASE_QUIT: begin
            bist_en <= 1'b0;
            phase <= PHASE_IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // address and data of each access
  always_ff @(posedge clk) begin
    if (phase == PHASE_OPEN) begin
      element <= 3'd0;
      address <= 8'd0;
      write_turn <= 1'b0;
    end else if (phase == PHASE_RUN) begin
      if (read_now) begin
        bist_rd_addr <= address;
        expect_value[0] <= !element[0];
      end else begin
        bist_wr_addr <= address;
        write_value <= element[0];
      end
      if (read_now && element_writes) begin
        write_turn <= 1'b1;
      end else begin
        write_turn <= 1'b0;
        if (last_address) begin
          element <= next_element;
          address <= next_down ? 8'd255 : 8'd0;
        end else if (element_down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (expect_valid[0]) begin
      expect_value[1] <= expect_value[0];
    end
    if (expect_valid[1]) begin
      expect_value[2] <= expect_value[1];
    end
  end

  // read word capture
  // A caller that registers the macro outputs already passes that register, and no second copy is kept.
  if (READ_REGISTERED) begin : g_registered
    assign read_word = bist_rd_data;
  end else begin : g_capture
    logic [MACROS*32-1:0] captured;

    always_ff @(posedge clk) begin
      if (expect_valid[1]) begin
        captured <= bist_rd_data;
      end
    end

    assign read_word = captured;
  end

  assign mismatch = |(read_word ^ {(MACROS*32){expect_value[2]}});
  assign bist_wr_data = {32{write_value}};

endmodule
