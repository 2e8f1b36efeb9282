// ---------------------------------------------------------------------
// capelin_cycles_tb.sv
// Top testbench held to a given cycle count
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module capelin_cycles_tb;

  capelin_tb bench ();

  longint expected = -1;
  longint ended = -1;

  initial begin
    void'($value$plusargs("cycles=%d", expected));
  end

  // The bench ends its run at a rising edge and prints the count that it
  // held before that edge, which is the count seen at the falling edge.
  always @(negedge bench.clk) begin
    ended = bench.cycle;
  end

  // Verdict after the bench's own
  final begin
    if (expected < 0) begin
      $display("BENCH FAIL");
      $error("no +cycles given");
    end else if (bench.errors != 0) begin
      $display("BENCH FAIL");
      $error("the bench failed, so its %0d cycles are not judged", ended);
    end else if (ended != expected) begin
      $display("BENCH FAIL");
      $error("run ended after %0d cycles, expected exactly %0d", ended, expected);
    end else begin
      $display("run ended after %0d cycles, as expected", ended);
      $display("BENCH PASS");
    end
  end

endmodule
