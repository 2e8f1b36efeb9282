// ---------------------------------------------------------------------
// cap_ingress_skid.sv
// Two-entry skid buffer with registered ready
// ---------------------------------------------------------------------

module cap_ingress_skid #(
  parameter int WIDTH = 196
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             pop;
  logic             main_from_input;
  logic             main_from_skid;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             output_load;
  logic             output_clk;
  logic             skid_clk;

  assign take            = in_valid && in_ready;
  assign pop             = out_valid && out_ready;
  assign main_from_input = take && (!out_valid || pop);
  assign main_from_skid  = pop && skid_valid;
  assign skid_load       = take && out_valid && !pop;
  assign out_valid_next  = main_from_input || main_from_skid || (out_valid && !pop);
  assign skid_valid_next = skid_load || (skid_valid && !pop);
  assign output_load     = main_from_skid || main_from_input;

  // Ready is 1 while the skid entry is empty, so it never depends on
  // out_ready in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // Output register
  cap_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (main_from_skid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Skid register
  cap_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
