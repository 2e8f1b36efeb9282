// ---------------------------------------------------------------------
// lane_apply.sv
// Numerators and scaled results of both users
// ---------------------------------------------------------------------

module lane_apply (
  input  logic         clk,
  input  logic         rst_n,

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

  assign g00   = gram[15:0];
  assign g11   = gram[31:16];
  assign g01_i = gram[47:32];
  assign g01_q = gram[63:48];
  assign v0_i  = gram[79:64];
  assign v0_q  = gram[95:80];
  assign v1_i  = gram[111:96];
  assign v1_q  = gram[127:112];

  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= tag;
    end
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

  always_ff @(posedge clk) begin
    if (advance && step == 5'(LAST_STEP)) begin
      out_tag <= tag_q;
    end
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

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      acc <= acc_next;
      if (acc_term == 2'd2) begin
        numerator[acc_numerator] <= acc_next;
      end
    end
  end

  // ------------------------------------------------------------------
  // Normalization by the determinant's shift
  // ------------------------------------------------------------------

  logic signed [63:0] shifted;
  logic signed [46:0] rounded;
  logic [1:0]         part;

  assign part    = 2'(step - 5'd13);
  assign rounded = (47'(shifted >>> 17) + 47'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (step >= 5'd13 && step <= 5'd16) begin
      shifted <= 64'(numerator[part]) <<< shift;
    end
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

  always_ff @(posedge clk) begin
    case (step)
      5'd16:   out_data[15:0]  <= clipped;
      5'd17:   out_data[31:16] <= clipped;
      5'd18:   out_data[47:32] <= clipped;
      5'd19:   out_data[63:48] <= clipped;
      default: ;
    endcase
  end

endmodule
