// ---------------------------------------------------------------------
// cap_egress.sv
// Output stream registers to the decoder
// ---------------------------------------------------------------------

module cap_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Readout beats
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_user,
  input  logic [3:0]  beat_scale,
  input  logic        beat_first,
  input  logic        beat_last,

  // Output port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_user,
  output logic [3:0]  out_scale,
  output logic        out_first,
  output logic        out_last
);

  localparam int WIDTH = 74;

  logic [WIDTH-1:0] beat_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] skid_word;
  logic             skid_valid;
  logic             take;
  logic             give;
  logic             head_load;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;

  assign beat_word = {beat_last, beat_first, beat_scale, beat_user, beat_data};
  assign take      = beat_valid & beat_ready;
  assign give      = out_valid & out_ready;
  assign head_load = give ? (skid_valid | take) : (take & ~out_valid);
  assign skid_load = give ? (skid_valid & take) : (take & out_valid);

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      if (give) begin
        out_valid  <= skid_valid | take;
        skid_valid <= skid_valid & take;
      end else begin
        out_valid  <= out_valid | take;
        skid_valid <= skid_valid | (take & out_valid);
      end
      beat_ready <= ~(give ? (skid_valid & take) : (skid_valid | (take & out_valid)));
    end
  end

  // Head register
  // It is reset because out_first and out_last must be known after reset.
  cap_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else if (give & skid_valid) begin
      head_word <= skid_word;
    end else begin
      head_word <= beat_word;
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
    skid_word <= beat_word;
  end

  assign {out_last, out_first, out_scale, out_user, out_data} = head_word;

endmodule
