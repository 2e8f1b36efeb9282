// ---------------------------------------------------------------------
// cap_hist_bank.sv
// History bank with request and capture registers
// ---------------------------------------------------------------------

module cap_hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rsp_data
);

  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [63:0] request_wdata;
  logic [63:0] sram_rdata;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  // Address and data load every cycle, because the macro ignores them
  // while its enable is low.
  always_ff @(posedge clk) begin
    request_write <= req_write;
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
  end

  cap_sram_512x64 u_sram (
    .clk    (clk),
    .enable (request_valid),
    .write  (request_write),
    .addr   (request_addr),
    .wdata  (request_wdata),
    .rdata  (sram_rdata)
  );

  // Read capture register
  always_ff @(posedge clk) begin
    rsp_data <= sram_rdata;
  end

endmodule
