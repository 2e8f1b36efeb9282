// ---------------------------------------------------------------------
// lane_mult.sv
// Signed 16 x 16 multiplier, registered both sides
// ---------------------------------------------------------------------

module lane_mult (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;

  always_ff @(posedge clk) begin
    a_q     <= a;
    b_q     <= b;
    product <= a_q * b_q;
  end

endmodule
