// ---------------------------------------------------------------------
// xprop_top_tb.sv
// Unknown control outputs of capelin after reset
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_top_tb;

  localparam real PERIOD       = 8.333;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  REPORT_LIMIT = 20;

  // -------------------------------------------------------------------
  // Stimulus held at known values
  // -------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_kind = 2'd0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [191:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic [3:0]   out_user;
  logic [3:0]   out_scale;
  logic         out_first;
  logic         out_last;

  int test_mode_value;

  initial begin
    if (!$value$plusargs("test_mode=%d", test_mode_value)) begin
      test_mode_value = 0;
    end
    test_mode = test_mode_value[0];
  end

  always #(PERIOD / 2.0) clk = ~clk;

  capelin dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_kind   (in_kind),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_user  (out_user),
    .out_scale (out_scale),
    .out_first (out_first),
    .out_last  (out_last)
  );

  // -------------------------------------------------------------------
  // Reset of the specified minimum length
  // -------------------------------------------------------------------

  // The fall lands between edges, so the clear is seen to act without a
  // clock. The release comes 0.2 cycles before an edge.
  logic checking = 1'b0;

  initial begin
    #(1.3 * PERIOD);
    rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b0);
    @(posedge clk);
    checking = 1'b1;
  end

  // -------------------------------------------------------------------
  // Check on every cycle
  // -------------------------------------------------------------------

  int cycles = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown({in_ready, out_valid, out_first, out_last})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("cycle %0d rst_n %b: in_ready %b out_valid %b out_first %b out_last %b",
                   cycles, rst_n, in_ready, out_valid, out_first, out_last);
        end
      end
    end
  end

  initial begin
    wait (checking);
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown != 0) begin
      $display("xprop: FAIL: test_mode %0d, %0d of %0d cycles with an unknown control output",
               test_mode_value, unknown, cycles);
      $error("XPROP FAIL");
    end else begin
      $display("xprop: test_mode %0d, %0d cycles, none with an unknown control output, PASS",
               test_mode_value, cycles);
    end
    $finish;
  end

endmodule
