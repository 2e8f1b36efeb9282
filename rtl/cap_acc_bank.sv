// ---------------------------------------------------------------------
// cap_acc_bank.sv
// Accumulator bank with request and capture registers
// ---------------------------------------------------------------------

module cap_acc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [63:0] request_wdata;
  logic        read_pending;
  logic [63:0] sram_rdata;
  logic        request_clk;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= req_valid;
      request_write <= req_write;
    end
  end

  cap_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
  end

  // Macro
  cap_sram_512x64 u_sram (
    .clk    (clk),
    .enable (request_valid),
    .write  (request_write),
    .addr   (request_addr),
    .wdata  (request_wdata),
    .rdata  (sram_rdata)
  );

  // Capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rsp_valid    <= 1'b0;
    end else begin
      read_pending <= request_valid & ~request_write;
      rsp_valid    <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= sram_rdata;
  end

endmodule
