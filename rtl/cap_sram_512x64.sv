// ---------------------------------------------------------------------
// cap_sram_512x64.sv
// Single-port 512 x 64 SRAM macro wrapper
// ---------------------------------------------------------------------

module cap_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Read port is enabled only on reads, so a write leaves the last read
  // word on rdata. Both pins are held low while the macro is disabled,
  // because its Liberty charges a clock edge with either pin high even
  // then.
  logic read;
  logic read_enable;
  logic write_enable;

  assign read = ~write;
  assign read_enable = enable & read;
  assign write_enable = enable & write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
