module ra_lane_pipe
  import ra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    issue_valid,
  input  operation_t              issue_op,
  output logic                    advance,
  output logic [2:0]              inflight,
  output logic                    busy,

  output logic                    rd_en,
  output logic [INDEX_WIDTH-1:0]  rd_addr,
  input  logic [MEMORY_WIDTH-1:0] rd_data,
  output logic                    wr_en,
  output logic [INDEX_WIDTH-1:0]  wr_addr,
  output logic [MEMORY_WIDTH-1:0] wr_data,
  input  logic                    bist_rd_en,
  output logic [MEMORY_WIDTH-1:0] read_word,

  input  logic                    format_busy,
  output logic                    snapshot_load,
  output context_t                snapshot,
  output logic [INDEX_WIDTH-1:0]  snapshot_index,

  output logic                    event_valid,
  output logic                    event_set,
  output logic [INDEX_WIDTH-1:0]  event_index
);

  // l1 read issue
  logic                   issue_valid_1;
  operation_t             op_1;
  logic                   read_1;
  logic                   bist_read_1;

  // l2 read data
  logic                   valid_2;
  operation_t             op_2;

  // l3 operand
  logic                   valid_3;
  operation_t             op_3;
  context_t               operand_3;
  logic                   bypass_3;

  // l4 merge
  logic                   valid_4;
  logic [1:0]             kind_4;
  logic [INDEX_WIDTH-1:0] index_4;
  context_t               context_4;
  logic                   retest_4;
  logic                   kill_4;

  // contexts written, newest first
  logic [HISTORY_DEPTH-1:0]                      history_valid;
  logic [HISTORY_DEPTH-1:0][INDEX_WIDTH-1:0]     history_index;
  context_t [HISTORY_DEPTH-1:0]                  history_context;

  logic                   commit;
  logic                   issue_reads;
  logic                   op_2_reads;
  context_t               forward;
  logic                   next_valid_4;
  logic [INDEX_WIDTH-1:0] next_index_4;
  logic [INDEX_WIDTH-1:0] next_index_3;
  logic                   use_context_4;
  context_t               merge_operand;
  context_t               current_result;
  logic                   current_promoted;
  logic                   current_kill;
  context_t               stored_result;
  logic                   stored_promoted;
  logic                   stored_kill;
  context_t               merge_result;
  logic                   merge_promoted;
  logic                   merge_kill;
  logic                   fail_3;
  context_t               fresh;
  context_t               step_result;

  // stall for a retest or for a sweep read that the result formatter cannot take yet
  assign advance = !(valid_4 && retest_4) && !(valid_3 && (op_3.kind == OP_SWEEP) && format_busy);

  // the l4 context is written when it leaves l4
  assign commit = advance && valid_4;

  assign inflight = 3'(issue_valid_1) + 3'(valid_2) + 3'(valid_3) + 3'(valid_4);
  assign busy = issue_valid_1 || valid_2 || valid_3 || valid_4;

  // read port, suppressed on an address written at the same edge
  assign issue_reads = (issue_op.kind == OP_FAIL) || (issue_op.kind == OP_SWEEP);
  assign rd_en = advance && issue_valid && issue_reads && !(commit && (index_4 == issue_op.index));
  assign rd_addr = issue_op.index;

  // write port
  assign wr_en = commit;
  assign wr_addr = index_4;
  assign wr_data = MEMORY_WIDTH'(context_4);

  // l1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_1 <= 1'b0;
      read_1 <= 1'b0;
      bist_read_1 <= 1'b0;
    end else begin
      bist_read_1 <= bist_rd_en;
      if (advance) begin
        issue_valid_1 <= issue_valid;
        read_1 <= rd_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_valid) begin
      op_1 <= issue_op;
    end
  end

  // l2, loaded straight from the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= issue_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_valid_1) begin
      op_2 <= op_1;
    end
    if ((advance && read_1) || bist_read_1) begin
      read_word <= rd_data;
    end
  end

  // l3 forwarding from l4 and the history
  // A read sees every write committed before its issue edge. Writes commit only on edges where the pipeline
  // advances, so at most two commit from the issue edge until the operand loads, and the one committing at
  // that edge is still in l4.
  assign op_2_reads = (op_2.kind == OP_FAIL) || (op_2.kind == OP_SWEEP);

  always_comb begin
    forward = context_t'(read_word[CONTEXT_BITS-1:0]);
    for (int k = HISTORY_DEPTH - 1; k >= 0; k--) begin
      if (history_valid[k] && (history_index[k] == op_2.index)) begin
        forward = history_context[k];
      end
    end
    if (valid_4 && (index_4 == op_2.index)) begin
      forward = context_4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_2) begin
      op_3 <= op_2;
    end
    if (advance && valid_2 && op_2_reads) begin
      operand_3 <= forward;
    end
  end

  // self-bypass select, prepared one stage early
  assign next_valid_4 = advance ? valid_3 : valid_4;
  assign next_index_4 = advance ? op_3.index : index_4;
  assign next_index_3 = advance ? op_2.index : op_3.index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_3 <= 1'b0;
    end else begin
      bypass_3 <= next_valid_4 && (next_index_4 == next_index_3);
    end
  end

  // l4 merge loop
  // The step runs on both operand sources at once and the result is chosen at the end, to keep the
  // operand select off the path through the step.
  assign use_context_4 = retest_4 || bypass_3;
  assign merge_operand = use_context_4 ? context_4 : operand_3;
  assign fail_3 = op_3.kind == OP_FAIL;

  ra_merge u_merge_current (
    .operand(context_4),
    .retest(retest_4),
    .row(op_3.row),
    .column(op_3.column),
    .result(current_result),
    .promoted(current_promoted),
    .kill(current_kill)
  );

  ra_merge u_merge_stored (
    .operand(operand_3),
    .retest(1'b0),
    .row(op_3.row),
    .column(op_3.column),
    .result(stored_result),
    .promoted(stored_promoted),
    .kill(stored_kill)
  );

  assign merge_result = use_context_4 ? current_result : stored_result;
  assign merge_promoted = use_context_4 ? current_promoted : stored_promoted;
  assign merge_kill = use_context_4 ? current_kill : stored_kill;

  always_comb begin
    fresh = '0;
    fresh.enabled = op_3.row[15];
    fresh.spare_rows = op_3.row[14:13];
    fresh.spare_cols = op_3.row[12:11];
  end

  always_comb begin
    case (op_3.kind)
      OP_FAIL: step_result = merge_result;
      OP_CONFIG: step_result = fresh;
      default: step_result = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      retest_4 <= 1'b0;
      kill_4 <= 1'b0;
    end else if (retest_4) begin
      retest_4 <= merge_promoted;
      kill_4 <= merge_kill;
    end else if (advance) begin
      valid_4 <= valid_3;
      retest_4 <= valid_3 && fail_3 && merge_promoted;
      kill_4 <= valid_3 && fail_3 && merge_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (retest_4) begin
      context_4 <= merge_result;
    end else if (advance && valid_3) begin
      context_4 <= step_result;
      kind_4 <= op_3.kind;
      index_4 <= op_3.index;
    end
  end

  // history of committed contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (commit) begin
      history_valid <= {history_valid[HISTORY_DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      history_index <= {history_index[HISTORY_DEPTH-2:0], index_4};
      history_context <= {history_context[HISTORY_DEPTH-2:0], context_4};
    end
  end

  // sweep snapshot for the result formatter
  assign snapshot_load = advance && valid_3 && (op_3.kind == OP_SWEEP);
  assign snapshot = merge_operand;
  assign snapshot_index = op_3.index;

  // kill and clear events
  assign event_valid = commit && (kill_4 || (kind_4 == OP_CONFIG));
  assign event_set = kill_4;
  assign event_index = index_4;

endmodule
