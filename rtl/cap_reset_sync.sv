// ---------------------------------------------------------------------
// cap_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ---------------------------------------------------------------------

module cap_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // Assertion is asynchronous, release takes two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan bypass. An AND-OR takes the place of a multiplexer because both of
  // its terms fall together with rst_n, so the output cannot glitch.
  assign rst_sync_n = stage_second | (test_mode & rst_n);

endmodule
