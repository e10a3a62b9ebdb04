module `SRAM_FAULT_CELL (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [`SRAM_FAULT_BITS-1:0] A_DIN,
  input         A_DLY,
  output [`SRAM_FAULT_BITS-1:0] A_DOUT,
  input  [`SRAM_FAULT_BITS-1:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [`SRAM_FAULT_BITS-1:0] A_BIST_DIN,
  input  [`SRAM_FAULT_BITS-1:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [`SRAM_FAULT_BITS-1:0] B_DIN,
  input         B_DLY,
  output [`SRAM_FAULT_BITS-1:0] B_DOUT,
  input  [`SRAM_FAULT_BITS-1:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [`SRAM_FAULT_BITS-1:0] B_BIST_DIN,
  input  [`SRAM_FAULT_BITS-1:0] B_BIST_BM
);

  // faultable pins, with their widths
  localparam int BITS = `SRAM_FAULT_BITS;
  localparam int PINS = 30;
  localparam string NAME [PINS] = '{
    "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_DOUT", "A_BM",
    "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM",
    "B_MEN", "B_WEN", "B_REN", "B_ADDR", "B_DIN", "B_DLY", "B_DOUT", "B_BM",
    "B_BIST_EN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN", "B_BIST_ADDR", "B_BIST_DIN", "B_BIST_BM"};
  localparam int WIDTH [PINS] = '{
    1, 1, 1, 8, BITS, 1, BITS, BITS, 1, 1, 1, 1, 8, BITS, BITS,
    1, 1, 1, 8, BITS, 1, BITS, BITS, 1, 1, 1, 1, 8, BITS, BITS};

  logic [BITS-1:0] mask [PINS];
  logic        stuck;
  string       kind;
  string       pin;
  int          position;
  bit          found;
  bit          coupled;
  int          aggressor;
  int          victim;

  initial begin
    foreach (mask[index]) mask[index] = '0;
    stuck = 1'b0;
    coupled = 1'b0;
    if (lewes_ra_mbist_tb.plant($sformatf("%m"), kind, pin, position, stuck)) begin
      if (kind == "coupling") begin
        if ($sscanf(pin, "%d>%d", aggressor, victim) != 2 || aggressor < 0 || aggressor > 255 || victim < 0
            || victim > 255 || aggressor == victim || position < 0 || position >= BITS) begin
          $fatal(1, "mbist: %m has no word pair %s[%0d]", pin, position);
        end
        coupled = 1'b1;
      end else begin
        found = 1'b0;
        foreach (NAME[index]) begin
          if (NAME[index] == pin && position >= 0 && position < WIDTH[index]) begin
            mask[index][position] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) $fatal(1, "mbist: %m has no pin %s[%0d]", pin, position);
      end

      // A real array and its output latch power up holding some word. The kit's model starts them unknown,
      // which would hide a fault that keeps a cell from being written or read, so the faulty macro starts with
      // a fixed pattern instead. The other macros stay unknown.
      for (int address = 0; address < 256; address++) begin
        u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = BITS'(32'h9E3779B9 * (address + 1));
      end
      u_kit.i_SRAM_2P_behavioral_bm_bist.dr_a_r = BITS'(32'h6A09E667 >> (32 - BITS));
      u_kit.i_SRAM_2P_behavioral_bm_bist.dr_b_r = BITS'(32'hBB67AE85 >> (32 - BITS));
    end
  end

  function automatic logic [BITS-1:0] faulty(logic [BITS-1:0] value, logic [BITS-1:0] bits, logic level);
    return (value & ~bits) | ({BITS{level}} & bits);
  endfunction

  // coupling fault
  // A write of 0 to the bit of the aggressor word, through either port, sets the same bit of the victim word to
  // the stuck level. The write is decoded as the kit's model decodes it, after its own pin multiplexers.
  function automatic bit aggressor_written(logic enable, logic write, logic [7:0] address, logic [BITS-1:0] data,
      logic [BITS-1:0] bits);
    return coupled && enable === 1'b1 && write === 1'b1 && address === 8'(aggressor) && bits[position] === 1'b1
        && data[position] === 1'b0;
  endfunction

  always @(posedge u_kit.i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX) begin
    if (aggressor_written(u_kit.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX, u_kit.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
        u_kit.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX, u_kit.i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX,
        u_kit.i_SRAM_2P_behavioral_bm_bist.A_BM_MUX)) begin
      u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[victim][position] <= stuck;
    end
  end

  always @(posedge u_kit.i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX) begin
    if (aggressor_written(u_kit.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX, u_kit.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX,
        u_kit.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX, u_kit.i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX,
        u_kit.i_SRAM_2P_behavioral_bm_bist.B_BM_MUX)) begin
      u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[victim][position] <= stuck;
    end
  end

  wire [BITS-1:0] kit_a_dout;
  wire [BITS-1:0] kit_b_dout;

  assign A_DOUT = faulty(kit_a_dout, mask[6], stuck);
  assign B_DOUT = faulty(kit_b_dout, mask[21], stuck);

  // the kit's model, bound by the configuration
  `SRAM_FAULT_CELL u_kit (
    .A_CLK(A_CLK),
    .A_MEN(faulty(A_MEN, mask[0], stuck)),
    .A_WEN(faulty(A_WEN, mask[1], stuck)),
    .A_REN(faulty(A_REN, mask[2], stuck)),
    .A_ADDR(faulty(A_ADDR, mask[3], stuck)),
    .A_DIN(faulty(A_DIN, mask[4], stuck)),
    .A_DLY(faulty(A_DLY, mask[5], stuck)),
    .A_DOUT(kit_a_dout),
    .A_BM(faulty(A_BM, mask[7], stuck)),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(faulty(A_BIST_EN, mask[8], stuck)),
    .A_BIST_MEN(faulty(A_BIST_MEN, mask[9], stuck)),
    .A_BIST_WEN(faulty(A_BIST_WEN, mask[10], stuck)),
    .A_BIST_REN(faulty(A_BIST_REN, mask[11], stuck)),
    .A_BIST_ADDR(faulty(A_BIST_ADDR, mask[12], stuck)),
    .A_BIST_DIN(faulty(A_BIST_DIN, mask[13], stuck)),
    .A_BIST_BM(faulty(A_BIST_BM, mask[14], stuck)),
    .B_CLK(B_CLK),
    .B_MEN(faulty(B_MEN, mask[15], stuck)),
    .B_WEN(faulty(B_WEN, mask[16], stuck)),
    .B_REN(faulty(B_REN, mask[17], stuck)),
    .B_ADDR(faulty(B_ADDR, mask[18], stuck)),
    .B_DIN(faulty(B_DIN, mask[19], stuck)),
    .B_DLY(faulty(B_DLY, mask[20], stuck)),
    .B_DOUT(kit_b_dout),
    .B_BM(faulty(B_BM, mask[22], stuck)),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(faulty(B_BIST_EN, mask[23], stuck)),
    .B_BIST_MEN(faulty(B_BIST_MEN, mask[24], stuck)),
    .B_BIST_WEN(faulty(B_BIST_WEN, mask[25], stuck)),
    .B_BIST_REN(faulty(B_BIST_REN, mask[26], stuck)),
    .B_BIST_ADDR(faulty(B_BIST_ADDR, mask[27], stuck)),
    .B_BIST_DIN(faulty(B_BIST_DIN, mask[28], stuck)),
    .B_BIST_BM(faulty(B_BIST_BM, mask[29], stuck))
  );

endmodule
