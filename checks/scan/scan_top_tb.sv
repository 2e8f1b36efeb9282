// ---------------------------------------------------------------------
// scan_top_tb.sv
// Scan shift through every chain of capelin
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

  localparam real PERIOD     = 40.0;
  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;
  logic [63:0]       out_data;
  logic [3:0]        out_user;
  logic [3:0]        out_scale;
  logic              out_first;
  logic              out_last;

  always #(PERIOD / 2.0) clk = ~clk;

  // Shift holds scan_en and test_mode at 1 and the reset released.
  capelin dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_kind   (2'd0),
    .in_first  (1'b0),
    .in_last   (1'b0),
    .in_data   (192'd0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .out_user  (out_user),
    .out_scale (out_scale),
    .out_first (out_first),
    .out_last  (out_last)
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
