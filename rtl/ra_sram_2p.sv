module ra_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data
);

  logic        access_allowed;
  logic        read_enable;
  logic        write_enable;
  logic        bist_read_enable;
  logic        bist_write_enable;

  // no macro access during scan
  assign access_allowed = !(scan_en || test_mode);
  assign read_enable = rd_en && access_allowed;
  assign write_enable = wr_en && access_allowed;
  assign bist_read_enable = bist_rd_en && access_allowed;
  assign bist_write_enable = bist_wr_en && access_allowed;

  // port a reads, port b writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_read_enable),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b1),
    .A_BIST_ADDR(bist_rd_addr),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_write_enable),
    .B_BIST_WEN(1'b1),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(bist_wr_addr),
    .B_BIST_DIN(bist_wr_data),
    .B_BIST_BM({32{1'b1}})
  );

endmodule
