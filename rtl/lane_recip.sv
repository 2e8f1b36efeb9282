// ---------------------------------------------------------------------
// lane_recip.sv
// Reciprocal of the Gram determinant
// ---------------------------------------------------------------------

module lane_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,

  // held by the Gram unit for the first three steps
  input  logic signed [15:0] g00,
  input  logic signed [15:0] g11,
  input  logic signed [15:0] g01_i,
  input  logic signed [15:0] g01_q,
  output logic               done,
  output logic        [15:0] recip,
  output logic        [4:0]  shift
);

  // ------------------------------------------------------------------
  // Step counter
  // ------------------------------------------------------------------

  localparam int LAST_STEP = 18;

  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      done <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Multiplier and its operand selection
  // ------------------------------------------------------------------

  logic signed [15:0] mult_a;
  logic signed [15:0] mult_b;
  logic signed [31:0] product;
  logic        [14:0] mant;
  logic        [15:0] recip_q;
  logic signed [31:0] newton_d;
  logic        [31:0] newton_r;

  // d = rnd(2^29 - m r, 14) and r = rnd(r d, 14)
  assign newton_d = ((32'sd1 <<< 29) + (32'sd1 <<< 13) - product) >>> 14;
  assign newton_r = (product + (32'sd1 <<< 13)) >>> 14;

  always_comb begin
    mult_a = 16'sd0;
    mult_b = 16'sd0;
    case (step)
      5'd0: begin
        mult_a = g00;
        mult_b = g11;
      end
      5'd1: begin
        mult_a = g01_i;
        mult_b = g01_i;
      end
      5'd2: begin
        mult_a = g01_q;
        mult_b = g01_q;
      end
      5'd9: begin
        mult_a = signed'({1'b0, mant});
        mult_b = signed'(recip_q);
      end
      5'd11: begin
        mult_a = signed'(recip_q);
        mult_b = newton_d[15:0];
      end
      5'd13: begin
        mult_a = signed'({1'b0, mant});
        mult_b = signed'(newton_r[15:0]);
      end
      5'd15: begin
        mult_a = signed'(recip_q);
        mult_b = newton_d[15:0];
      end
      default: begin
        mult_a = 16'sd0;
        mult_b = 16'sd0;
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
  // Determinant
  // ------------------------------------------------------------------

  logic signed [32:0] det_sum;
  logic        [29:0] det_q;
  logic               sum_enable;
  logic               sum_clk;
  logic               det_enable;
  logic               det_clk;

  assign sum_enable = step == 5'd2 || step == 5'd3 || step == 5'd4;
  assign det_enable = step == 5'd5;

  cap_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  cap_clock_gate u_det_gate (
    .clk         (clk),
    .enable      (det_enable),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (step == 5'd2) begin
      det_sum <= 33'(product);
    end else begin
      det_sum <= det_sum - 33'(product);
    end
  end

  always_ff @(posedge det_clk) begin
    det_q <= (det_sum < 33'sd1) ? 30'd1 : det_sum[29:0];
  end

  // ------------------------------------------------------------------
  // Normalization
  // ------------------------------------------------------------------

  logic [4:0]  shift_d;
  logic [29:0] det_norm;
  logic [60:0] det_wide;
  logic        norm_enable;
  logic        norm_clk;
  logic        mant_enable;
  logic        mant_clk;

  assign norm_enable = step == 5'd6;
  assign mant_enable = step == 5'd7;

  always_comb begin
    shift_d = 5'd30;
    for (int i = 0; i < 30; i++) begin
      if (det_q[i]) begin
        shift_d = 5'(30 - i);
      end
    end
  end

  assign det_wide = {31'd0, det_norm} << shift;

  cap_clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_enable),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  cap_clock_gate u_mant_gate (
    .clk         (clk),
    .enable      (mant_enable),
    .test_enable (scan_en),
    .gated_clk   (mant_clk)
  );

  always_ff @(posedge norm_clk) begin
    shift    <= shift_d;
    det_norm <= det_q;
  end

  always_ff @(posedge mant_clk) begin
    mant <= det_wide[30:16];
  end

  // ------------------------------------------------------------------
  // Seed table and Newton steps
  // ------------------------------------------------------------------

  logic [14:0] seed;
  logic        recip_enable;
  logic        recip_clk;

  always_comb begin
    case (mant[13:8])
      6'd0 : seed = 15'd16257;
      6'd1 : seed = 15'd16009;
      6'd2 : seed = 15'd15768;
      6'd3 : seed = 15'd15534;
      6'd4 : seed = 15'd15308;
      6'd5 : seed = 15'd15087;
      6'd6 : seed = 15'd14873;
      6'd7 : seed = 15'd14665;
      6'd8 : seed = 15'd14463;
      6'd9 : seed = 15'd14266;
      6'd10: seed = 15'd14075;
      6'd11: seed = 15'd13888;
      6'd12: seed = 15'd13707;
      6'd13: seed = 15'd13530;
      6'd14: seed = 15'd13358;
      6'd15: seed = 15'd13190;
      6'd16: seed = 15'd13026;
      6'd17: seed = 15'd12866;
      6'd18: seed = 15'd12710;
      6'd19: seed = 15'd12558;
      6'd20: seed = 15'd12409;
      6'd21: seed = 15'd12264;
      6'd22: seed = 15'd12122;
      6'd23: seed = 15'd11984;
      6'd24: seed = 15'd11848;
      6'd25: seed = 15'd11716;
      6'd26: seed = 15'd11586;
      6'd27: seed = 15'd11460;
      6'd28: seed = 15'd11336;
      6'd29: seed = 15'd11215;
      6'd30: seed = 15'd11096;
      6'd31: seed = 15'd10980;
      6'd32: seed = 15'd10866;
      6'd33: seed = 15'd10755;
      6'd34: seed = 15'd10645;
      6'd35: seed = 15'd10538;
      6'd36: seed = 15'd10434;
      6'd37: seed = 15'd10331;
      6'd38: seed = 15'd10230;
      6'd39: seed = 15'd10131;
      6'd40: seed = 15'd10034;
      6'd41: seed = 15'd9939;
      6'd42: seed = 15'd9846;
      6'd43: seed = 15'd9754;
      6'd44: seed = 15'd9664;
      6'd45: seed = 15'd9576;
      6'd46: seed = 15'd9489;
      6'd47: seed = 15'd9404;
      6'd48: seed = 15'd9321;
      6'd49: seed = 15'd9239;
      6'd50: seed = 15'd9158;
      6'd51: seed = 15'd9079;
      6'd52: seed = 15'd9001;
      6'd53: seed = 15'd8924;
      6'd54: seed = 15'd8849;
      6'd55: seed = 15'd8775;
      6'd56: seed = 15'd8702;
      6'd57: seed = 15'd8630;
      6'd58: seed = 15'd8560;
      6'd59: seed = 15'd8490;
      6'd60: seed = 15'd8422;
      6'd61: seed = 15'd8355;
      6'd62: seed = 15'd8289;
      6'd63: seed = 15'd8224;
      default: seed = 15'd16384;
    endcase
  end

  assign recip_enable = step == 5'd8 || step == 5'd13 || step == 5'd17;

  cap_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_enable),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (step == 5'd8) begin
      recip_q <= {1'b0, seed};
    end else begin
      recip_q <= newton_r[15:0];
    end
  end

  assign recip = recip_q;

endmodule
