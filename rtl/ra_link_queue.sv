module ra_link_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             credit,
  output logic             clock_request
);

  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(SPARE);

  logic [WIDTH-1:0]         entries [SPARE];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     to_head;
  logic                     to_entries;
  logic                     consume;
  logic                     head_load;
  logic [WIDTH-1:0]         oldest;

  // A word that arrives behind a full head is always written to the entries,
  // so that their enables do not wait for the take. When the head is taken
  // with no entry behind it, the word also goes straight to the head, and its
  // entry is consumed at once.
  assign to_head = in_valid && !out_valid;
  assign to_entries = in_valid && out_valid;
  assign consume = out_take && ((count != '0) || to_entries);
  assign head_load = to_head || out_take;

  // The head is a register of its own, so the arbiter reads it from flops.
  // It runs on the free clock to catch a word that reaches a stopped unit,
  // and the entries behind it load only while the head is full.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= in_valid || (count != '0);
    end
  end

  // oldest entry behind the head
  always_comb begin
    oldest = entries[0];
    for (int index = 1; index < SPARE; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        oldest = entries[index];
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (head_load) begin
      out_data <= (count == '0) ? in_data : oldest;
    end
  end

  // entries behind the head, and one credit back for each word taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (to_entries) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (consume) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (to_entries != consume) begin
        count <= to_entries ? count + 1'b1 : count - 1'b1;
      end
      credit <= out_take;
    end
  end

  for (genvar index = 0; index < SPARE; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (to_entries && (write_pointer == POINTER_WIDTH'(index))) begin
        entries[index] <= in_data;
      end
    end
  end

  // unit clock while a word is held or a credit is owed
  assign clock_request = out_valid || credit;

  // checks
  no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n)
    to_entries |-> (count < (POINTER_WIDTH + 1)'(SPARE)));

  no_empty_take: assert property (@(posedge free_clk) disable iff (!rst_n)
    out_take |-> out_valid);

  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (to_entries || consume || (credit != out_take)) |-> clock_request);

endmodule
