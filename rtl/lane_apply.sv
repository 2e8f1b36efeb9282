// ---------------------------------------------------------------------
// lane_apply.sv
// Numerators and scaled results of both users
// ---------------------------------------------------------------------

module lane_apply (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // job from the Gram unit, whose results are held until taken
  input  logic         start,
  input  logic [127:0] gram,
  input  logic [15:0]  tag,
  output logic         idle,
  output logic         taken,

  // reciprocal of the same job
  input  logic         recip_done,
  input  logic [15:0]  recip,
  input  logic [4:0]   shift,

  // result
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [15:0]  out_tag
);

  // ------------------------------------------------------------------
  // Job inputs
  // ------------------------------------------------------------------

  logic signed [15:0] g00;
  logic signed [15:0] g11;
  logic signed [15:0] g01_i;
  logic signed [15:0] g01_q;
  logic signed [15:0] v0_i;
  logic signed [15:0] v0_q;
  logic signed [15:0] v1_i;
  logic signed [15:0] v1_q;
  logic [15:0]        tag_q;
  logic               tag_clk;

  assign g00   = gram[15:0];
  assign g11   = gram[31:16];
  assign g01_i = gram[47:32];
  assign g01_q = gram[63:48];
  assign v0_i  = gram[79:64];
  assign v0_q  = gram[95:80];
  assign v1_i  = gram[111:96];
  assign v1_q  = gram[127:112];

  cap_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q <= tag;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Step 12 waits for the reciprocal and for the previous result to
  // leave, because steps 16 to 19 write the result register in place.
  localparam int WAIT_STEP = 12;
  localparam int LAST_STEP = 20;

  logic       busy;
  logic [4:0] step;
  logic       advance;
  logic       out_tag_enable;
  logic       out_tag_clk;

  assign idle    = !busy;
  assign taken   = advance && step == 5'd11;
  assign advance = busy && !(step == 5'(WAIT_STEP) && (!recip_done || out_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      out_valid <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (advance) begin
        step <= step + 5'd1;
        if (step == 5'(LAST_STEP)) begin
          busy      <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  assign out_tag_enable = advance && step == 5'(LAST_STEP);

  cap_clock_gate u_out_tag_gate (
    .clk         (clk),
    .enable      (out_tag_enable),
    .test_enable (scan_en),
    .gated_clk   (out_tag_clk)
  );

  always_ff @(posedge out_tag_clk) begin
    out_tag <= tag_q;
  end

  // ------------------------------------------------------------------
  // Numerator products
  // ------------------------------------------------------------------

  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic signed [31:0] product;
  logic               negate;
  logic signed [15:0] quotient;

  // step 3n+k adds term k of numerator n (n0 I, n0 Q, n1 I, n1 Q)
  always_comb begin
    negate = 1'b0;
    mult_a = quotient;
    mult_b = signed'(recip);
    case (step)
      5'd0: begin
        mult_a = g11;
        mult_b = v0_i;
      end
      5'd1: begin
        mult_a = g01_i;
        mult_b = v1_i;
        negate = 1'b1;
      end
      5'd2: begin
        mult_a = g01_q;
        mult_b = v1_q;
      end
      5'd3: begin
        mult_a = g11;
        mult_b = v0_q;
      end
      5'd4: begin
        mult_a = g01_i;
        mult_b = v1_q;
        negate = 1'b1;
      end
      5'd5: begin
        mult_a = g01_q;
        mult_b = v1_i;
        negate = 1'b1;
      end
      5'd6: begin
        mult_a = g00;
        mult_b = v1_i;
      end
      5'd7: begin
        mult_a = g01_i;
        mult_b = v0_i;
        negate = 1'b1;
      end
      5'd8: begin
        mult_a = g01_q;
        mult_b = v0_q;
        negate = 1'b1;
      end
      5'd9: begin
        mult_a = g00;
        mult_b = v1_q;
      end
      5'd10: begin
        mult_a = g01_i;
        mult_b = v0_q;
        negate = 1'b1;
      end
      5'd11: begin
        mult_a = g01_q;
        mult_b = v0_i;
      end
      default: begin
        negate = 1'b0;
      end
    endcase
  end

  lane_mult u_mult (
    .clk     (clk),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // ------------------------------------------------------------------
  // Numerator accumulation
  // ------------------------------------------------------------------

  // stage 1 operands, 2 product
  logic [1:0]         stage_valid;
  logic [3:0]         stage_step [2];
  logic [1:0]         stage_negate;
  logic signed [33:0] acc;
  logic signed [33:0] acc_next;
  logic signed [33:0] numerator [4];
  logic [1:0]         acc_term;
  logic [1:0]         acc_numerator;
  logic               acc_clk;
  logic [3:0]         numerator_enable;
  logic [3:0]         numerator_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], advance && step < 5'(WAIT_STEP)};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[0]   <= step[3:0];
    stage_step[1]   <= stage_step[0];
    stage_negate[0] <= negate;
    stage_negate[1] <= stage_negate[0];
  end

  always_comb begin
    acc_term      = 2'd0;
    acc_numerator = 2'd0;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 3; k++) begin
        if (stage_step[1] == 4'(3 * n + k)) begin
          acc_term      = 2'(k);
          acc_numerator = 2'(n);
        end
      end
    end
  end

  always_comb begin
    acc_next = (acc_term == 2'd0) ? 34'sd0 : acc;
    if (stage_negate[1]) begin
      acc_next = acc_next - 34'(product);
    end else begin
      acc_next = acc_next + 34'(product);
    end
  end

  cap_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  // the third term completes a numerator
  for (genvar n = 0; n < 4; n++) begin : g_numerator
    assign numerator_enable[n] = stage_valid[1] && acc_term == 2'd2 && acc_numerator == 2'(n);

    cap_clock_gate u_numerator_gate (
      .clk         (clk),
      .enable      (numerator_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (numerator_clk[n])
    );

    logic signed [33:0] word_q;

    always_ff @(posedge numerator_clk[n]) begin
      word_q <= acc_next;
    end

    assign numerator[n] = word_q;
  end

  // ------------------------------------------------------------------
  // Normalization by the determinant's shift
  // ------------------------------------------------------------------

  logic signed [63:0] shifted;
  logic signed [46:0] rounded;
  logic [1:0]         part;
  logic               shifted_enable;
  logic               shifted_clk;

  assign part    = 2'(step - 5'd13);
  assign rounded = (47'(shifted >>> 17) + 47'sd1) >>> 1;

  assign shifted_enable = step >= 5'd13 && step <= 5'd16;

  cap_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (shifted_enable),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted <= 64'(numerator[part]) <<< shift;
  end

  always_comb begin
    if (rounded > 47'sd32767) begin
      quotient = 16'sd32767;
    end else if (rounded < -47'sd32768) begin
      quotient = -16'sd32768;
    end else begin
      quotient = rounded[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  // quotient enters the multiplier on steps 14 to 17, products
  // leave on steps 16 to 19
  logic signed [31:0] scaled;

  assign scaled = (product + 32'sd4096) >>> 13;

  logic signed [15:0] clipped;

  always_comb begin
    if (scaled > 32'sd32767) begin
      clipped = 16'sd32767;
    end else if (scaled < -32'sd32768) begin
      clipped = -16'sd32768;
    end else begin
      clipped = scaled[15:0];
    end
  end

  logic [3:0] data_enable;
  logic [3:0] data_clk;

  // one 16-bit part on each of steps 16 to 19
  for (genvar k = 0; k < 4; k++) begin : g_data
    assign data_enable[k] = step == 5'(16 + k);

    cap_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[k])
    );

    logic [15:0] part_q;

    always_ff @(posedge data_clk[k]) begin
      part_q <= clipped;
    end

    assign out_data[16*k +: 16] = part_q;
  end

endmodule
