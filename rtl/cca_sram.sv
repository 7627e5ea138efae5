// SRAM wrapper

module cca_sram (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_dout;

  // Register the request beside the macro pins
  always_ff @(posedge clk) begin
    enable_q <= req;
    write_enable_q <= req & write;
    read_enable_q <= req & ~write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture the read data with no logic in front
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
