module ra_result_format
  import ra_pkg::*;
(
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    rst_n,
  input  logic                    load,
  input  context_t                snapshot,
  input  logic [INDEX_WIDTH-1:0]  index,
  input  logic                    credit_return,
  output logic                    res_valid,
  output logic [RESULT_WIDTH-1:0] res_data,
  output logic                    busy,
  output logic                    sendable
);

  // pending words: device, rows, columns, then cells by row and column record
  localparam int FIRST_ROW = 1;
  localparam int FIRST_COLUMN = FIRST_ROW + RECORDS;
  localparam int FIRST_CELL = FIRST_COLUMN + RECORDS;
  localparam int WORDS = FIRST_CELL + BITMAP_BITS;

  logic                                  held_killed;
  logic [SPARE_WIDTH-1:0]                held_spare_rows;
  logic [SPARE_WIDTH-1:0]                held_spare_cols;
  logic [RECORDS-1:0][ROW_WIDTH-1:0]     held_row_addr;
  logic [RECORDS-1:0][COLUMN_WIDTH-1:0]  held_col_addr;
  logic [INDEX_WIDTH-1:0]                held_index;
  logic [WORDS-1:0]                      pending;
  logic                                  end_pending;
  logic [WORDS-1:0]                      next_pending;
  logic                                  next_end_pending;
  logic                                  next_busy;
  logic                                  several;
  logic                                  below;
  logic [8:0]                            device_count;
  logic [2:0]                            credits;
  logic                                  credit_available;
  logic                                  send;
  logic [WORDS-1:0]                      select;
  logic [WORDS-1:0]                      remaining;
  logic                                  last;
  logic [3:0]                            following;
  logic [RESULT_WIDTH-1:0]               word;
  logic                                  live;

  assign credit_available = credits != '0;
  assign sendable = busy && credit_available;
  assign send = sendable;

  assign live = snapshot.enabled && !snapshot.killed;

  // words of a device in their order
  always_comb begin
    next_pending = pending;
    next_end_pending = end_pending;
    if (load) begin
      next_pending[0] = snapshot.enabled;
      for (int i = 0; i < RECORDS; i++) begin
        next_pending[FIRST_ROW + i] = live && snapshot.row_valid[i] && snapshot.row_mr[i];
        next_pending[FIRST_COLUMN + i] = live && snapshot.col_valid[i] && snapshot.col_mr[i];
        for (int j = 0; j < RECORDS; j++) begin
          next_pending[FIRST_CELL + RECORDS * i + j] = live && snapshot.bitmap[i][j];
        end
      end
      next_end_pending = index == '1;
    end else if (send) begin
      next_pending = remaining;
      if (pending == '0) begin
        next_end_pending = 1'b0;
      end
    end
  end

  // busy is registered, so the pipeline stall comes from a flop
  // It is found without the word select, which is the longer path.
  always_comb begin
    several = 1'b0;
    below = 1'b0;
    for (int k = 0; k < WORDS; k++) begin
      several = several || (pending[k] && below);
      below = below || pending[k];
    end
  end

  always_comb begin
    if (load) begin
      next_busy = snapshot.enabled || (index == '1);
    end else if (pending != '0) begin
      next_busy = several || end_pending;
    end else begin
      next_busy = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      end_pending <= 1'b0;
      busy <= 1'b0;
      device_count <= '0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
      if (load || send) begin
        pending <= next_pending;
        end_pending <= next_end_pending;
        busy <= next_busy;
      end
      if (send && (pending == '0)) begin
        device_count <= '0;
      end else if (send && select[0]) begin
        device_count <= device_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_killed <= snapshot.killed;
      held_spare_rows <= snapshot.spare_rows;
      held_spare_cols <= snapshot.spare_cols;
      held_row_addr <= snapshot.row_addr;
      held_col_addr <= snapshot.col_addr;
      held_index <= index;
    end
  end

  // lowest pending word first
  always_comb begin
    select = '0;
    for (int k = WORDS - 1; k >= 0; k--) begin
      if (pending[k]) begin
        select = '0;
        select[k] = 1'b1;
      end
    end
  end

  assign remaining = pending & ~select;
  assign last = remaining == '0;

  always_comb begin
    following = '0;
    for (int k = 1; k < WORDS; k++) begin
      following = following + 4'(pending[k]);
    end
  end

  always_comb begin
    word = '0;
    word[58] = last;
    word[57:50] = held_index;
    if (pending == '0) begin
      word[63:60] = RES_LANE_END;
      word[57:50] = '0;
      word[10:0] = 11'(device_count);
    end
    if (select[0]) begin
      word[63:60] = RES_DEVICE;
      word[47] = held_killed;
      word[46:45] = held_spare_rows;
      word[44:43] = held_spare_cols;
      word[3:0] = following;
    end
    for (int i = 0; i < RECORDS; i++) begin
      if (select[FIRST_ROW + i]) begin
        word[63:60] = RES_ROW;
        word[15:0] = held_row_addr[i];
      end
      if (select[FIRST_COLUMN + i]) begin
        word[63:60] = RES_COLUMN;
        word[13:0] = held_col_addr[i];
      end
      for (int j = 0; j < RECORDS; j++) begin
        if (select[FIRST_CELL + RECORDS * i + j]) begin
          word[63:60] = RES_CELL;
          word[45:30] = held_row_addr[i];
          word[13:0] = held_col_addr[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= word;
    end
  end

  // credits run on the free clock, so a return to an idle lane is never lost
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(LINK_CREDITS);
    end else begin
      credits <= credits + 3'(credit_return) - 3'(send);
    end
  end

endmodule
