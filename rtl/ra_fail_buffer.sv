module ra_fail_buffer (
  input  logic            clk,
  input  logic            free_clk,
  input  logic            mbist_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            beat_valid,
  input  logic [95:0]     beat_data,
  output logic            room,
  output logic            head_valid,
  output logic [95:0]     head_data,
  output logic [3:0][1:0] head_needed,
  output logic [3:0]      head_first_slot0,
  output logic            head_packet,
  output logic            head_end_test,
  input  logic            head_take,
  input  logic            mbist_start,
  output logic            mbist_done,
  output logic            mbist_fail,
  output logic            mbist_active,
  output logic            clock_request
);

  localparam int STAGE_DEPTH = 4;
  localparam int MACRO_ENTRIES = 256;

  logic [8:0]      stored;
  logic            room_next;
  logic [7:0]      write_address;
  logic [7:0]      read_address;
  logic            write_enable;
  logic            read_enable;
  logic            read_pending;
  logic            read_valid;
  logic [95:0]     read_data;
  logic [95:0]     macro_data;

  logic [95:0]     stage_data [STAGE_DEPTH];
  logic [3:0][1:0] stage_needed [STAGE_DEPTH];
  logic [3:0]      stage_first_slot0 [STAGE_DEPTH];
  logic            stage_packet [STAGE_DEPTH];
  logic            stage_end_test [STAGE_DEPTH];
  logic [2:0]      stage_count;
  logic [1:0]      stage_write;
  logic [1:0]      stage_read;
  logic [2:0]      in_flight;
  logic            bypass;
  logic            stage_push;
  logic [95:0]     stage_input;
  logic [3:0][1:0] input_needed;
  logic [3:0]      input_first_slot0;
  logic            input_packet;
  logic            input_end_test;

  logic            bist_enable;
  logic            bist_read_enable;
  logic [7:0]      bist_read_address;
  logic            bist_write_enable;
  logic [7:0]      bist_write_address;
  logic [31:0]     bist_write_data;

  // Beats bypass the macros while the macros and the read path are empty.
  // The stage is counted before this cycle's take here and below, which keeps
  // the take out of the stage enables and the macro pins.
  assign in_flight = stage_count + 3'(read_pending) + 3'(read_valid);
  assign bypass = beat_valid && (stored == 9'd0) && !read_pending && !read_valid && (stage_count < 3'(STAGE_DEPTH));
  assign write_enable = beat_valid && !bypass;

  // A read issued now lands in the stage two edges later, so the stage, the
  // read path and this read together stay within the stage depth.
  assign read_enable = (stored != 9'd0) && (in_flight < 3'(STAGE_DEPTH));

  // The ingress registers this flag once more, so three beats may still
  // arrive after the count that it is made from. The test is made on the
  // count before this edge, for each way it moves.
  always_comb begin
    if (write_enable && !read_enable) begin
      room_next = stored <= 9'(MACRO_ENTRIES - 4);
    end else if (read_enable && !write_enable) begin
      room_next = stored <= 9'(MACRO_ENTRIES - 2);
    end else begin
      room_next = stored <= 9'(MACRO_ENTRIES - 3);
    end
  end

  // macro count, addresses and room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 9'd0;
      write_address <= 8'd0;
      read_address <= 8'd0;
      room <= 1'b0;
    end else begin
      if (write_enable != read_enable) begin
        stored <= write_enable ? stored + 9'd1 : stored - 9'd1;
      end
      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 8'd1;
      end
      room <= room_next;
    end
  end

  // three macros side by side
  for (genvar index = 0; index < 3; index++) begin : g_macro
    ra_sram_2p u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .rd_en(read_enable),
      .rd_addr(read_address),
      .rd_data(macro_data[32*index +: 32]),
      .wr_en(write_enable),
      .wr_addr(write_address),
      .wr_data(beat_data[32*index +: 32]),
      .bist_en(bist_enable),
      .bist_rd_en(bist_read_enable),
      .bist_rd_addr(bist_read_address),
      .bist_wr_en(bist_write_enable),
      .bist_wr_addr(bist_write_address),
      .bist_wr_data(bist_write_data)
    );
  end

  // read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // output stage, each beat decoded on its way in
  assign stage_push = bypass || read_valid;
  assign stage_input = read_valid ? read_data : beat_data;

  ra_beat_decode u_decode (
    .beat(stage_input),
    .needed(input_needed),
    .first_slot0(input_first_slot0),
    .packet(input_packet),
    .end_test(input_end_test)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= 3'd0;
      stage_write <= 2'd0;
      stage_read <= 2'd0;
    end else begin
      if (stage_push != head_take) begin
        stage_count <= stage_push ? stage_count + 3'd1 : stage_count - 3'd1;
      end
      if (stage_push) begin
        stage_write <= stage_write + 2'd1;
      end
      if (head_take) begin
        stage_read <= stage_read + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_push && (stage_write == 2'(index))) begin
        stage_data[index] <= stage_input;
        stage_needed[index] <= input_needed;
        stage_first_slot0[index] <= input_first_slot0;
        stage_packet[index] <= input_packet;
        stage_end_test[index] <= input_end_test;
      end
    end
  end

  assign head_valid = stage_count != 3'd0;
  assign head_data = stage_data[stage_read];
  assign head_needed = stage_needed[stage_read];
  assign head_first_slot0 = stage_first_slot0[stage_read];
  assign head_packet = stage_packet[stage_read];
  assign head_end_test = stage_end_test[stage_read];

  // memory test of the buffer macros
  ra_mbist #(
    .MACROS(3)
  ) u_mbist (
    .clk(mbist_clk),
    .rst_n(rst_n),
    .start(mbist_start),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_enable),
    .bist_rd_en(bist_read_enable),
    .bist_rd_addr(bist_read_address),
    .bist_wr_en(bist_write_enable),
    .bist_wr_addr(bist_write_address),
    .bist_wr_data(bist_write_data),
    .bist_rd_data(macro_data)
  );

  assign mbist_active = bist_enable;

  // The unit clock runs while a beat arrives or is in flight, while the room
  // flag is behind the count after reset, and while the engine owns the
  // macros. A read is issued in every cycle in which the macros hold a beat
  // and the stage has space, so a beat is in flight whenever they hold one.
  assign clock_request = beat_valid || read_pending || read_valid || head_valid || (room != (stored <= 9'(MACRO_ENTRIES - 3))) || bist_enable;

  // checks
  no_idle_access: assert property (@(posedge free_clk) disable iff (!rst_n)
    ((stored == 9'd0) && !beat_valid) |-> !(read_enable || write_enable));

  no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n)
    write_enable |-> (stored < 9'(MACRO_ENTRIES)));

  stage_in_bounds: assert property (@(posedge free_clk) disable iff (!rst_n)
    in_flight <= 3'(STAGE_DEPTH));

  no_empty_take: assert property (@(posedge free_clk) disable iff (!rst_n)
    head_take |-> head_valid);

  in_flight_while_stored: assert property (@(posedge free_clk) disable iff (!rst_n)
    (stored != 9'd0) |-> (in_flight != 3'd0));

  loads_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (write_enable || read_enable || read_pending || read_valid || stage_push || head_take || (room_next != room)) |-> clock_request);

  bist_clocked: assert property (@(posedge free_clk) disable iff (!rst_n)
    (bist_enable || bist_read_enable || bist_write_enable) |-> clock_request);

endmodule
