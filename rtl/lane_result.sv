// ---------------------------------------------------------------------
// lane_result.sv
// Result port register
// ---------------------------------------------------------------------

module lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [15:0] in_tag,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [15:0] res_tag
);

  // A result is taken only into an empty register, so res_ready reaches
  // no register outside this module. The lost cycle is far below the
  // spacing of results.
  logic push;
  logic result_clk;

  assign in_ready = !res_valid;
  assign push     = in_valid && !res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (push) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  cap_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= in_data;
    res_tag  <= in_tag;
  end

endmodule
