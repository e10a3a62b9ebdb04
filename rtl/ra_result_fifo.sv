module ra_result_fifo
  import ra_pkg::*;
(
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    rst_n,
  input  logic                    push_valid,
  input  logic [RESULT_WIDTH-1:0] push_data,
  output logic                    push_ready,
  output logic                    write_request,
  input  logic                    host_clk,
  input  logic                    host_free_clk,
  input  logic                    host_rst_n,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RESULT_WIDTH-1:0] res_data,
  output logic                    read_request
);

  localparam int DEPTH = 16;

  logic [RESULT_WIDTH-1:0] words [DEPTH];

  // write side, clk
  logic       host_running;
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic       push;

  // read side, host_clk
  logic       core_running;
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic [4:0] write_gray_seen;
  logic       filled;
  logic       pop;

  // Each side sees the other side's reset as data. The synchronizers run on
  // the free clocks, and each side's own registers on its unit clock.
  ra_sync u_host_running_sync (
    .clk(free_clk),
    .rst_n(rst_n),
    .d(host_rst_n),
    .q(host_running)
  );

  ra_sync u_core_running_sync (
    .clk(host_free_clk),
    .rst_n(host_rst_n),
    .d(rst_n),
    .q(core_running)
  );

  // pointers across
  for (genvar index = 0; index < 5; index++) begin : g_pointer_sync
    ra_sync u_read_pointer_sync (
      .clk(free_clk),
      .rst_n(rst_n),
      .d(read_gray[index]),
      .q(read_gray_seen[index])
    );

    ra_sync u_write_pointer_sync (
      .clk(host_free_clk),
      .rst_n(host_rst_n),
      .d(write_gray[index]),
      .q(write_gray_synced[index])
    );
  end

  // write side, full when the pointers differ in their top two Gray bits alone
  assign push_ready = host_running && (write_gray != {~read_gray_seen[4:3], read_gray_seen[2:0]});
  assign push = push_valid && push_ready;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (!host_running) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    always_ff @(posedge clk) begin
      if (push && (write_binary[3:0] == 4'(index))) begin
        words[index] <= push_data;
      end
    end
  end

  // The write pointer takes one more register after its synchronizer. A core
  // reset clears the pointer and the reset at the same instant, and this way
  // the cleared pointer never arrives ahead of the reset, so no stale word is
  // offered in the cycles before the read side stops.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_gray_seen <= 5'd0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  // read side
  assign filled = core_running && (write_gray_seen != read_gray);
  assign pop = filled && (!res_valid || res_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      res_valid <= 1'b0;
    end else if (!core_running) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      res_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (pop || res_ready) begin
        res_valid <= pop;
      end
    end
  end

  // output register
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      res_data <= '0;
    end else if (pop) begin
      res_data <= words[read_binary[3:0]];
    end
  end

  // unit clocks while a word is offered, held or on its way, or while the
  // other side is in reset
  assign write_request = push_valid || !host_running;
  assign read_request = filled || res_valid || !core_running || (write_gray_synced != write_gray_seen);

  // checks
  write_gray_one_step: assert property (@(posedge free_clk) disable iff (!rst_n || !host_running)
    $countones(write_gray ^ $past(write_gray)) <= 1);

  read_gray_one_step: assert property (@(posedge host_free_clk) disable iff (!host_rst_n || !core_running)
    $countones(read_gray ^ $past(read_gray)) <= 1);

  write_loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (push || !host_running) |-> write_request);

  read_loads_clocked: assert property (@(posedge host_free_clk) disable iff (!host_rst_n)
    (pop || !core_running || ((pop || res_ready) && (res_valid != pop)) || (write_gray_synced != write_gray_seen)) |-> read_request);

endmodule
