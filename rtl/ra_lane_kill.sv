module ra_lane_kill
  import ra_pkg::*;
(
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   rst_n,
  input  logic                   event_valid,
  input  logic                   event_set,
  input  logic [INDEX_WIDTH-1:0] event_index,
  input  logic                   credit_return,
  output logic                   kill_valid,
  output logic                   kill_set,
  output logic [INDEX_WIDTH-1:0] kill_index,
  output logic [2:0]             count,
  output logic                   pending,
  output logic                   sendable
);

  localparam int POINTER_WIDTH = $clog2(KILL_FIFO_DEPTH);
  localparam int ENTRY_WIDTH = INDEX_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(KILL_FIFO_DEPTH - 1);

  logic [KILL_FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]                    write_pointer;
  logic [POINTER_WIDTH-1:0]                    read_pointer;
  logic [2:0]                                  credits;
  logic                                        credit_available;
  logic                                        send;
  logic                                        push;
  logic                                        pop;
  logic [ENTRY_WIDTH-1:0]                      head;
  logic [ENTRY_WIDTH-1:0]                      source;

  assign pending = count != '0;
  assign credit_available = credits != '0;
  assign sendable = pending && credit_available;

  // an event bypasses the fifo when it is empty and a credit is in hand
  assign send = credit_available && (pending || event_valid);
  assign pop = send && pending;
  assign push = event_valid && !(send && !pending);
  // the pointers stop at the last entry, so the head is chosen by compare rather than by index
  always_comb begin
    head = '0;
    for (int k = 0; k < KILL_FIFO_DEPTH; k++) begin
      if (read_pointer == POINTER_WIDTH'(k)) begin
        head = entries[k];
      end
    end
  end

  assign source = pending ? head : {event_set, event_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      kill_valid <= 1'b0;
    end else begin
      kill_valid <= send;
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KILL_FIFO_DEPTH; k++) begin
      if (push && (write_pointer == POINTER_WIDTH'(k))) begin
        entries[k] <= {event_set, event_index};
      end
    end
    if (send) begin
      {kill_set, kill_index} <= source;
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

  // issue control leaves room for every event in flight
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) (push && !pop) |-> (count < 3'(KILL_FIFO_DEPTH));
  endproperty
  assert property (no_overflow);

endmodule
