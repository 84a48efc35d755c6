// Point buffer: 256 points of 64 bits in two 256 x 32 two-port SRAMs
module point_buffer (
  input  logic        clk,
  input  logic        buf_wr_en,
  input  logic [7:0]  buf_wr_addr,
  input  logic [63:0] buf_wr_data,
  input  logic        buf_rd_en,
  input  logic [7:0]  buf_rd_addr,
  output logic [63:0] buf_rd_data
);

  sram_2p_256x32 points_lo (
    .clk     (clk),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data[31:0]),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data[31:0])
  );

  sram_2p_256x32 points_hi (
    .clk     (clk),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data[63:32]),
    .rd_en   (buf_rd_en),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data[63:32])
  );

endmodule
