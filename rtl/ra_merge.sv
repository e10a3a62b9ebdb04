module ra_merge
  import ra_pkg::*;
(
  input  context_t                operand,
  input  logic                    retest,
  input  logic [ROW_WIDTH-1:0]    row,
  input  logic [COLUMN_WIDTH-1:0] column,
  output context_t                result,
  output logic                    promoted,
  output logic                    kill
);

  localparam int COMPARE_WIDTH = TOTAL_COUNT_WIDTH + 1;

  logic                                     live;
  logic [RECORDS-1:0][LINE_COUNT_WIDTH-1:0] row_count;
  logic [RECORDS-1:0][LINE_COUNT_WIDTH-1:0] col_count;
  logic [TOTAL_COUNT_WIDTH-1:0]             total;
  logic [COMPARE_WIDTH-1:0]                 spare_sum;
  logic [RECORDS-1:0]                       row_at_limit;
  logic [RECORDS-1:0]                       col_at_limit;
  logic [RECORDS-1:0]                       row_over;
  logic [RECORDS-1:0]                       col_over;
  logic                                     total_at_limit;
  logic                                     total_over;

  logic [RECORDS-1:0]                       row_hit;
  logic [RECORDS-1:0]                       col_hit;
  logic                                     row_found;
  logic                                     col_found;
  logic                                     cell_hit;
  logic                                     covered;
  logic                                     row_line_full;
  logic                                     col_line_full;
  logic                                     fail_row_promote;
  logic                                     fail_col_promote;
  logic                                     sparse;
  logic [RECORDS-1:0]                       row_free_first;
  logic [RECORDS-1:0]                       col_free_first;
  logic [RECORDS-1:0]                       row_target;
  logic [RECORDS-1:0]                       col_target;
  logic                                     row_needed;
  logic                                     col_needed;
  logic                                     fail_k1;
  logic                                     fail_k2;
  logic                                     fail_k3;

  logic [RECORDS-1:0]                       retest_row_promote;
  logic [RECORDS-1:0]                       retest_col_promote;
  logic [LINE_COUNT_WIDTH-1:0]              retest_rows_taken;
  logic [LINE_COUNT_WIDTH-1:0]              retest_cols_taken;
  logic                                     retest_k1;
  logic                                     retest_k2;

  logic [RECORDS-1:0]                       row_promote;
  logic [RECORDS-1:0]                       col_promote;
  logic [RECORDS-1:0]                       row_allocate;
  logic [RECORDS-1:0]                       col_allocate;
  logic [RECORDS-1:0][RECORDS-1:0]          next_bitmap;
  logic [RECORDS-1:0]                       row_occupied;
  logic [RECORDS-1:0]                       col_occupied;
  logic [LINE_COUNT_WIDTH-1:0]              rows_taken;
  logic [LINE_COUNT_WIDTH-1:0]              cols_taken;
  logic                                     kill_any;
  context_t                                 next;

  assign live = operand.enabled && !operand.killed;

  // line and bitmap counts
  always_comb begin
    total = '0;
    for (int i = 0; i < RECORDS; i++) begin
      row_count[i] = '0;
      col_count[i] = '0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      for (int j = 0; j < RECORDS; j++) begin
        row_count[i] = row_count[i] + LINE_COUNT_WIDTH'(operand.bitmap[i][j]);
        col_count[j] = col_count[j] + LINE_COUNT_WIDTH'(operand.bitmap[i][j]);
        total = total + TOTAL_COUNT_WIDTH'(operand.bitmap[i][j]);
      end
    end
  end

  // thresholds against the spares held before the step
  assign spare_sum = COMPARE_WIDTH'(operand.spare_rows) + COMPARE_WIDTH'(operand.spare_cols);
  assign total_at_limit = COMPARE_WIDTH'(total) >= spare_sum;
  assign total_over = COMPARE_WIDTH'(total) > spare_sum;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      row_at_limit[i] = COMPARE_WIDTH'(row_count[i]) >= COMPARE_WIDTH'(operand.spare_cols);
      row_over[i] = COMPARE_WIDTH'(row_count[i]) > COMPARE_WIDTH'(operand.spare_cols);
      col_at_limit[i] = COMPARE_WIDTH'(col_count[i]) >= COMPARE_WIDTH'(operand.spare_rows);
      col_over[i] = COMPARE_WIDTH'(col_count[i]) > COMPARE_WIDTH'(operand.spare_rows);
    end
  end

  // record lookup
  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      row_hit[i] = operand.row_valid[i] && (operand.row_addr[i] == row);
      col_hit[i] = operand.col_valid[i] && (operand.col_addr[i] == column);
    end
  end

  assign row_found = |row_hit;
  assign col_found = |col_hit;

  always_comb begin
    cell_hit = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      for (int j = 0; j < RECORDS; j++) begin
        cell_hit = cell_hit || (row_hit[i] && col_hit[j] && operand.bitmap[i][j]);
      end
    end
  end

  assign covered = |(row_hit & operand.row_mr) || |(col_hit & operand.col_mr) || cell_hit;

  // promotion of the fail's own lines
  assign row_line_full = row_found ? |(row_hit & row_at_limit) : (operand.spare_cols == '0);
  assign col_line_full = col_found ? |(col_hit & col_at_limit) : (operand.spare_rows == '0);
  assign fail_row_promote = live && !covered && row_line_full;
  assign fail_col_promote = live && !covered && col_line_full;
  assign sparse = live && !covered && !row_line_full && !col_line_full;

  // lowest free record
  always_comb begin
    row_free_first = '0;
    col_free_first = '0;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (!operand.row_valid[i]) begin
        row_free_first = '0;
        row_free_first[i] = 1'b1;
      end
      if (!operand.col_valid[i]) begin
        col_free_first = '0;
        col_free_first[i] = 1'b1;
      end
    end
  end

  assign row_target = row_found ? row_hit : row_free_first;
  assign col_target = col_found ? col_hit : col_free_first;
  assign row_needed = fail_row_promote || sparse;
  assign col_needed = fail_col_promote || sparse;

  // kill tests of a fail step
  assign fail_k1 = (fail_row_promote && (operand.spare_rows == '0)) || (fail_col_promote && (operand.spare_cols == '0));
  assign fail_k3 = (row_needed && !row_found && &operand.row_valid) || (col_needed && !col_found && &operand.col_valid);
  assign fail_k2 = live && !fail_row_promote && !fail_col_promote && (sparse ? total_at_limit : total_over);

  // retest of every record
  always_comb begin
    retest_rows_taken = '0;
    retest_cols_taken = '0;
    for (int i = 0; i < RECORDS; i++) begin
      retest_row_promote[i] = live && operand.row_valid[i] && !operand.row_mr[i] && row_over[i];
      retest_col_promote[i] = live && operand.col_valid[i] && !operand.col_mr[i] && col_over[i];
      retest_rows_taken = retest_rows_taken + LINE_COUNT_WIDTH'(retest_row_promote[i]);
      retest_cols_taken = retest_cols_taken + LINE_COUNT_WIDTH'(retest_col_promote[i]);
    end
  end

  assign retest_k1 = (COMPARE_WIDTH'(retest_rows_taken) > COMPARE_WIDTH'(operand.spare_rows)) || (COMPARE_WIDTH'(retest_cols_taken) > COMPARE_WIDTH'(operand.spare_cols));
  assign retest_k2 = live && !(|retest_row_promote) && !(|retest_col_promote) && total_over;

  // changes of the step
  assign row_promote = retest ? retest_row_promote : (row_target & {RECORDS{fail_row_promote}});
  assign col_promote = retest ? retest_col_promote : (col_target & {RECORDS{fail_col_promote}});
  assign row_allocate = row_target & {RECORDS{!retest && row_needed && !row_found}};
  assign col_allocate = col_target & {RECORDS{!retest && col_needed && !col_found}};
  assign rows_taken = retest ? retest_rows_taken : LINE_COUNT_WIDTH'(fail_row_promote);
  assign cols_taken = retest ? retest_cols_taken : LINE_COUNT_WIDTH'(fail_col_promote);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      for (int j = 0; j < RECORDS; j++) begin
        next_bitmap[i][j] = operand.bitmap[i][j] && !row_promote[i] && !col_promote[j];
        if (!retest && sparse && row_target[i] && col_target[j]) begin
          next_bitmap[i][j] = 1'b1;
        end
      end
    end
  end

  // line occupancy after the step
  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      row_occupied[i] = |next_bitmap[i];
      col_occupied[i] = 1'b0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      for (int j = 0; j < RECORDS; j++) begin
        col_occupied[j] = col_occupied[j] || next_bitmap[i][j];
      end
    end
  end

  // new context, with empty records released
  always_comb begin
    next = operand;
    next.bitmap = next_bitmap;
    next.spare_rows = operand.spare_rows - SPARE_WIDTH'(rows_taken);
    next.spare_cols = operand.spare_cols - SPARE_WIDTH'(cols_taken);
    for (int i = 0; i < RECORDS; i++) begin
      next.row_mr[i] = operand.row_mr[i] || row_promote[i];
      next.col_mr[i] = operand.col_mr[i] || col_promote[i];
      next.row_valid[i] = (operand.row_valid[i] || row_allocate[i]) && (next.row_mr[i] || row_occupied[i]);
      next.col_valid[i] = (operand.col_valid[i] || col_allocate[i]) && (next.col_mr[i] || col_occupied[i]);
      if (row_allocate[i]) begin
        next.row_addr[i] = row;
      end
      if (col_allocate[i]) begin
        next.col_addr[i] = column;
      end
    end
  end

  assign kill_any = retest ? (retest_k1 || retest_k2) : (fail_k1 || fail_k2 || fail_k3);

  // A step that kills keeps the spare counts held before it. The records it changed are never read
  // again, because a killed context takes no further step and reports only its device word.
  always_comb begin
    result = next;
    result.killed = operand.killed || kill_any;
    if (kill_any) begin
      result.spare_rows = operand.spare_rows;
      result.spare_cols = operand.spare_cols;
    end
  end

  assign promoted = !kill_any && (|row_promote || |col_promote);
  assign kill = kill_any;

endmodule
