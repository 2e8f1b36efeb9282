// ---------------------------------------------------------------------
// output_compare.sv
// Cycle by cycle compare of two designs' outputs
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module output_compare #(
  parameter int WIDTH        = 1,
  parameter int REPORT_LIMIT = 10
) (
  input logic             clk,
  input logic             comparing,
  input logic [WIDTH-1:0] outputs,
  input logic [WIDTH-1:0] expected
);

  int cycle = 0;
  int compared = 0;
  int differ = 0;

  // Sampled at the rising edge, before any register of either design
  // takes its next value, so the inputs driven on the falling edge have
  // settled in both.
  always @(posedge clk) begin
    cycle++;
    if (comparing) begin
      compared++;
      if (outputs !== expected) begin
        differ++;
        if (differ <= REPORT_LIMIT) begin
          $error("edge %0d: outputs differ in bits %h", cycle, outputs ^ expected);
          $display("  gated   %h", outputs);
          $display("  release %h", expected);
        end
      end
    end
  end

endmodule
