// ---------------------------------------------------------------------
// scan_lane_tb.sv
// Scan shift through every chain of eq_lane
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_lane_tb;

  localparam real PERIOD     = 40.0;
  localparam int  CHAINS     = 4;
  localparam int  MAX_LENGTH = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              res_valid;
  logic [63:0]       res_data;
  logic [15:0]       res_tag;
  logic              sub_ready;
  logic              hreq_valid;
  logic              hreq_write;
  logic [11:0]       hreq_addr;
  logic [63:0]       hreq_wdata;
  logic              dmrs_busy;

  always #(PERIOD / 2.0) clk = ~clk;

  // Shift holds scan_en at 1 and the reset released.
  eq_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sub_valid  (1'b0),
    .sub_ready  (sub_ready),
    .sub_data   (64'd0),
    .sub_tag    (8'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .hreq_valid (hreq_valid),
    .hreq_ready (1'b1),
    .hreq_write (hreq_write),
    .hreq_addr  (hreq_addr),
    .hreq_wdata (hreq_wdata),
    .hrsp_valid (1'b0),
    .hrsp_data  (64'd0),
    .dmrs_busy  (dmrs_busy)
  );

  scan_shift #(
    .CHAINS     (CHAINS),
    .MAX_LENGTH (MAX_LENGTH)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
