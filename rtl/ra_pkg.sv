package ra_pkg;

  localparam int RECORDS = 3;

  // field widths
  localparam int DEVICE_WIDTH = 10;
  localparam int INDEX_WIDTH = 8;
  localparam int ROW_WIDTH = 16;
  localparam int COLUMN_WIDTH = 14;
  localparam int SPARE_WIDTH = 2;
  localparam int BITMAP_BITS = RECORDS * RECORDS;
  localparam int LINE_COUNT_WIDTH = $clog2(RECORDS + 1);
  localparam int TOTAL_COUNT_WIDTH = $clog2(BITMAP_BITS + 1);

  // links
  localparam int OPERATION_WIDTH = 40;
  localparam int RESULT_WIDTH = 64;
  localparam int MACRO_WIDTH = 32;
  localparam int MACROS = 4;
  localparam int MEMORY_WIDTH = MACROS * MACRO_WIDTH;

  // lane sizes
  localparam int QUEUE_DEPTH = 8;
  localparam int KILL_FIFO_DEPTH = 5;
  localparam int HISTORY_DEPTH = 2;
  localparam int LINK_CREDITS = 4;

  // in_data kinds
  localparam logic [1:0] KIND_FAIL = 2'd0;
  localparam logic [1:0] KIND_CFG = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // operation kinds inside the lane pipeline
  localparam logic [1:0] OP_FAIL = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // result word kinds
  localparam logic [3:0] RES_DEVICE = 4'd1;
  localparam logic [3:0] RES_ROW = 4'd2;
  localparam logic [3:0] RES_COLUMN = 4'd3;
  localparam logic [3:0] RES_CELL = 4'd4;
  localparam logic [3:0] RES_LANE_END = 4'd14;
  localparam logic [3:0] RES_END = 4'd15;

  // configuration packet opcodes
  localparam logic [3:0] OPCODE_NOP = 4'd0;
  localparam logic [3:0] OPCODE_CFG_DEVICE = 4'd1;
  localparam logic [3:0] OPCODE_END_TEST = 4'd2;

  // device context, bit 0 is enabled
  typedef struct packed {
    logic [RECORDS-1:0][COLUMN_WIDTH-1:0] col_addr;
    logic [RECORDS-1:0]                   col_mr;
    logic [RECORDS-1:0]                   col_valid;
    logic [RECORDS-1:0][ROW_WIDTH-1:0]    row_addr;
    logic [RECORDS-1:0]                   row_mr;
    logic [RECORDS-1:0]                   row_valid;
    logic [RECORDS-1:0][RECORDS-1:0]      bitmap;
    logic [SPARE_WIDTH-1:0]               spare_cols;
    logic [SPARE_WIDTH-1:0]               spare_rows;
    logic                                 killed;
    logic                                 enabled;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // one lane operation, laid out as in_data
  typedef struct packed {
    logic [1:0]              kind;
    logic [INDEX_WIDTH-1:0]  index;
    logic [ROW_WIDTH-1:0]    row;
    logic [COLUMN_WIDTH-1:0] column;
  } operation_t;

endpackage
