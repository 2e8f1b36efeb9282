// ---------------------------------------------------------------------
// xprop_lane_tb.sv
// Unknown control outputs of eq_lane after reset
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_lane_tb;

  localparam real PERIOD       = 8.333;
  localparam int  RESET_CYCLES = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  REPORT_LIMIT = 20;

  // -------------------------------------------------------------------
  // Stimulus held at known values
  // -------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        sub_valid = 1'b0;
  logic        sub_ready;
  logic [63:0] sub_data = '0;
  logic [7:0]  sub_tag = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic [15:0] res_tag;
  logic        hreq_valid;
  logic        hreq_ready = 1'b1;
  logic        hreq_write;
  logic [11:0] hreq_addr;
  logic [63:0] hreq_wdata;
  logic        hrsp_valid = 1'b0;
  logic [63:0] hrsp_data = '0;
  logic        dmrs_busy;

  always #(PERIOD / 2.0) clk = ~clk;

  eq_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sub_valid  (sub_valid),
    .sub_ready  (sub_ready),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_write (hreq_write),
    .hreq_addr  (hreq_addr),
    .hreq_wdata (hreq_wdata),
    .hrsp_valid (hrsp_valid),
    .hrsp_data  (hrsp_data),
    .dmrs_busy  (dmrs_busy)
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
      if ($isunknown({sub_ready, res_valid, hreq_valid, hreq_write, dmrs_busy})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("cycle %0d rst_n %b: sub_ready %b res_valid %b hreq_valid %b hreq_write %b dmrs_busy %b",
                   cycles, rst_n, sub_ready, res_valid, hreq_valid, hreq_write, dmrs_busy);
        end
      end
    end
  end

  initial begin
    wait (checking);
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown != 0) begin
      $display("xprop: FAIL: %0d of %0d cycles with an unknown control output", unknown, cycles);
      $error("XPROP FAIL");
    end else begin
      $display("xprop: %0d cycles, none with an unknown control output, PASS", cycles);
    end
    $finish;
  end

endmodule
