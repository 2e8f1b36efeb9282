// ---------------------------------------------------------------------
// lane_gram.sv
// Regularized Gram matrix and matched filter
// ---------------------------------------------------------------------

module lane_gram (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // job from the front
  input  logic               start,
  input  logic [15:0]        noise,
  input  logic [15:0]        tag,
  output logic               can_start,
  output logic               issue_last,

  // slot read, antenna selected by the step
  output logic [1:0]         antenna,
  input  logic [63:0]        hist_word,
  input  logic [31:0]        rx_value,

  // front multipliers
  output logic signed [15:0] op0_a,
  output logic signed [15:0] op0_b,
  output logic signed [15:0] op1_a,
  output logic signed [15:0] op1_b,
  input  logic signed [31:0] product0,
  input  logic signed [31:0] product1,

  // results to the back end
  output logic               out_valid,
  input  logic               out_take,
  output logic [127:0]       out_gram,
  output logic [15:0]        out_tag
);

  // ------------------------------------------------------------------
  // Issue sequence
  // ------------------------------------------------------------------

  logic       issuing;
  logic [4:0] step;
  logic [1:0] jobs_open;
  logic       transfer;

  assign antenna    = step[4:3];
  assign issue_last = issuing && step == 5'd31;
  assign can_start  = !issuing && (jobs_open == 2'd0 || !out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step    <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      step    <= '0;
    end else if (issuing) begin
      step <= step + 5'd1;
      if (step == 5'd31) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs_open <= '0;
    end else begin
      jobs_open <= jobs_open + 2'(start) - 2'(transfer);
    end
  end

  // ------------------------------------------------------------------
  // Operand pairs
  // ------------------------------------------------------------------

  logic signed [15:0] h0_i;
  logic signed [15:0] h0_q;
  logic signed [15:0] h1_i;
  logic signed [15:0] h1_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign h0_i = hist_word[15:0];
  assign h0_q = hist_word[31:16];
  assign h1_i = hist_word[47:32];
  assign h1_q = hist_word[63:48];
  assign y_i  = rx_value[15:0];
  assign y_q  = rx_value[31:16];

  // pairs 3, 5 and 7 subtract the second product
  always_comb begin
    case (step[2:0])
      3'd0: begin
        op0_a = h0_i;
        op0_b = h0_i;
        op1_a = h0_q;
        op1_b = h0_q;
      end
      3'd1: begin
        op0_a = h1_i;
        op0_b = h1_i;
        op1_a = h1_q;
        op1_b = h1_q;
      end
      3'd2: begin
        op0_a = h0_i;
        op0_b = h1_i;
        op1_a = h0_q;
        op1_b = h1_q;
      end
      3'd3: begin
        op0_a = h0_i;
        op0_b = h1_q;
        op1_a = h0_q;
        op1_b = h1_i;
      end
      3'd4: begin
        op0_a = h0_i;
        op0_b = y_i;
        op1_a = h0_q;
        op1_b = y_q;
      end
      3'd5: begin
        op0_a = h0_i;
        op0_b = y_q;
        op1_a = h0_q;
        op1_b = y_i;
      end
      3'd6: begin
        op0_a = h1_i;
        op0_b = y_i;
        op1_a = h1_q;
        op1_b = y_q;
      end
      default: begin
        op0_a = h1_i;
        op0_b = y_q;
        op1_a = h1_q;
        op1_b = y_i;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Pipeline of step labels
  // ------------------------------------------------------------------

  // stage 1 operands, 2 products, 3 pair sum
  logic [2:0] stage_valid;
  logic [4:0] stage_step [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[0] <= step;
    stage_step[1] <= stage_step[0];
    stage_step[2] <= stage_step[1];
  end

  // ------------------------------------------------------------------
  // Pair sum and accumulation
  // ------------------------------------------------------------------

  logic signed [32:0] pair_sum;
  logic               pair_subtract;
  logic signed [34:0] acc [8];
  logic signed [34:0] acc_next;
  logic [2:0]         acc_index;
  logic               acc_first;
  logic               acc_last;
  logic [7:0]         acc_enable;
  logic [7:0]         acc_clk;

  assign pair_subtract = stage_step[1][0] && (stage_step[1][1] || stage_step[1][2]);

  always_ff @(posedge clk) begin
    if (pair_subtract) begin
      pair_sum <= 33'(product0) - 33'(product1);
    end else begin
      pair_sum <= 33'(product0) + 33'(product1);
    end
  end

  assign acc_index = stage_step[2][2:0];
  assign acc_first = stage_step[2][4:3] == 2'd0;
  assign acc_last  = stage_step[2] == 5'd31;
  // the first sum carries the rounding constant of the Q13 parts
  assign acc_next  = (acc_first ? 35'sd65536 : acc[acc_index]) + 35'(pair_sum);

  // one gate per accumulator, loaded once every eight cycles
  for (genvar i = 0; i < 8; i++) begin : g_acc
    assign acc_enable[i] = stage_valid[2] && acc_index == 3'(i);

    cap_clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[i])
    );

    logic signed [34:0] acc_q;

    always_ff @(posedge acc_clk[i]) begin
      acc_q <= acc_next;
    end

    assign acc[i] = acc_q;
  end

  // ------------------------------------------------------------------
  // Rounding to Q13 and transfer
  // ------------------------------------------------------------------

  logic        acc_full;
  logic [15:0] noise_q;
  logic [15:0] tag_q;
  logic [15:0] noise_hold;
  logic [15:0] tag_hold;
  logic [15:0] part [8];
  logic        job_clk;
  logic        hold_clk;
  logic        out_clk;

  // the next job may start before this one is transferred
  cap_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  cap_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (issue_last),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge job_clk) begin
    noise_q <= noise;
    tag_q   <= tag;
  end

  always_ff @(posedge hold_clk) begin
    noise_hold <= noise_q;
    tag_hold   <= tag_q;
  end

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sd32767;
    end else if (value < -36'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_part
    logic signed [17:0] rounded;
    logic signed [15:0] plain;
    logic signed [17:0] loaded;

    assign rounded = 18'(acc[i] >>> 17);
    assign plain   = sat16(36'(rounded));
    assign loaded  = 18'(plain) + signed'({2'b00, noise_hold});

    if (i < 2) begin : g_diagonal
      assign part[i] = sat16(36'(loaded));
    end else begin : g_other
      assign part[i] = plain;
    end
  end

  assign transfer = acc_full && !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_full  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (stage_valid[2] && acc_last) begin
        acc_full <= 1'b1;
      end else if (transfer) begin
        acc_full <= 1'b0;
      end
      if (transfer) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  cap_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // order: g00, g11, g01 I and Q, v0 I and Q, v1 I and Q
  always_ff @(posedge out_clk) begin
    out_gram <= {part[7], part[6], part[5], part[4], part[3], part[2], part[1], part[0]};
    out_tag  <= tag_hold;
  end

endmodule
