module pdl_sram_2p_512x16 (
  input  logic        clk,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [15:0] rdata,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [15:0] wdata
);

  logic [15:0] dout;

  // port A reads, port B writes
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_addr),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (16'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // read data is registered straight off the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
