// ---------------------------------------------------------------------
// cap_ingress_skid.sv
// Two-entry skid buffer with registered ready
// ---------------------------------------------------------------------

module cap_ingress_skid #(
  parameter int WIDTH = 196
) (
  input  logic             clk,
  input  logic             rst_n,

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

  assign take            = in_valid && in_ready;
  assign pop             = out_valid && out_ready;
  assign main_from_input = take && (!out_valid || pop);
  assign main_from_skid  = pop && skid_valid;
  assign skid_load       = take && out_valid && !pop;
  assign out_valid_next  = main_from_input || main_from_skid || (out_valid && !pop);
  assign skid_valid_next = skid_load || (skid_valid && !pop);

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

  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      out_data <= skid_data;
    end else if (main_from_input) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
