// ---------------------------------------------------------------------
// lane_ls.sv
// Least-squares terms, held terms and pair fold
// ---------------------------------------------------------------------

module lane_ls (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // job from the front
  input  logic                 start,
  input  logic                 second,
  input  logic                 restart,
  input  logic [2:0]           weight,
  output logic                 idle,
  output logic                 issuing,
  output logic                 finish,

  // front read, term selected by the step
  output logic [1:0]           antenna,
  output logic                 user,
  input  logic [31:0]          rx_value,
  input  logic [31:0]          ref_value,

  // fold read of the same slot
  output logic [2:0]           fold_term,
  input  logic [63:0]          fold_word,
  input  logic [23:0]          fold_held,

  // front multipliers
  output logic signed [15:0]   op0_a,
  output logic signed [15:0]   op0_b,
  output logic signed [15:0]   op1_a,
  output logic signed [15:0]   op1_b,
  input  logic signed [31:0]   product0,
  input  logic signed [31:0]   product1,

  // history write data, held until the slot is written
  input  logic                 written,
  input  logic [2:0]           write_word,
  output logic [63:0]          write_data
);

  // ------------------------------------------------------------------
  // Job state
  // ------------------------------------------------------------------

  logic [3:0] step;
  logic       busy;
  logic       second_q;
  logic       restart_q;
  logic [2:0] weight_q;
  logic [4:0] stored;
  logic       holding;

  assign idle       = !busy && !holding;
  assign antenna    = step[3:2];
  assign user       = step[1];

  always_ff @(posedge clk) begin
    if (start) begin
      second_q  <= second;
      restart_q <= restart;
      weight_q  <= weight;
    end
  end

  // ------------------------------------------------------------------
  // Operands, I part on even steps and Q part on odd ones
  // ------------------------------------------------------------------

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;

  assign y_i = rx_value[15:0];
  assign y_q = rx_value[31:16];
  assign r_i = ref_value[15:0];
  assign r_q = ref_value[31:16];

  always_comb begin
    if (step[0]) begin
      op0_a = y_q;
      op0_b = r_i;
      op1_a = y_i;
      op1_b = r_q;
    end else begin
      op0_a = y_i;
      op0_b = r_i;
      op1_a = y_q;
      op1_b = r_q;
    end
  end

  // ------------------------------------------------------------------
  // Pipeline of step labels
  // ------------------------------------------------------------------

  // stage 1 operands, 2 products, 3 pair sum, 4 term, 5 fold inputs
  logic [4:0] stage_valid;
  logic [3:0] stage_step [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[0] <= step;
    for (int i = 1; i < 5; i++) begin
      stage_step[i] <= stage_step[i-1];
    end
  end

  // ------------------------------------------------------------------
  // Term
  // ------------------------------------------------------------------

  logic signed [32:0] pair_sum;
  logic signed [32:0] term_rounded;
  logic signed [15:0] term;

  always_ff @(posedge clk) begin
    if (stage_step[1][0]) begin
      pair_sum <= 33'(product0) - 33'(product1);
    end else begin
      pair_sum <= 33'(product0) + 33'(product1);
    end
  end

  assign term_rounded = (pair_sum + 33'sd16384) >>> 15;

  always_ff @(posedge clk) begin
    if (term_rounded > 33'sd32767) begin
      term <= 16'sd32767;
    end else if (term_rounded < -33'sd32768) begin
      term <= -16'sd32768;
    end else begin
      term <= term_rounded[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Held term and pair mean
  // ------------------------------------------------------------------

  logic [31:0]        fold_hist;
  logic signed [15:0] held_old;
  logic signed [15:0] hist_old;
  logic signed [12:0] held_rounded;
  logic signed [11:0] held_new;
  logic signed [15:0] mean;
  logic signed [16:0] mean_sum;
  logic signed [15:0] hist_q;

  assign fold_term = stage_step[3][3:1];
  assign held_old  = stage_step[3][0] ? 16'(signed'(fold_held[23:12])) : 16'(signed'(fold_held[11:0]));
  assign fold_hist = stage_step[3][1] ? fold_word[63:32] : fold_word[31:0];
  assign hist_old  = stage_step[3][0] ? fold_hist[31:16] : fold_hist[15:0];

  assign held_rounded = 13'((17'(term) + 17'sd8) >>> 4);
  assign mean_sum     = 17'(held_old <<< 4) + 17'(term);

  always_ff @(posedge clk) begin
    if (held_rounded > 13'sd2047) begin
      held_new <= 12'sd2047;
    end else if (held_rounded < -13'sd2048) begin
      held_new <= -12'sd2048;
    end else begin
      held_new <= held_rounded[11:0];
    end
    mean   <= mean_sum[16:1];
    hist_q <= hist_old;
  end

  // ------------------------------------------------------------------
  // Fold
  // ------------------------------------------------------------------

  logic signed [16:0] fold_step;
  logic signed [17:0] fold_sum;
  logic signed [15:0] folded;
  logic signed [15:0] component;

  assign fold_step = (17'(mean) - 17'(hist_q)) >>> weight_q;
  assign fold_sum  = 18'(hist_q) + 18'(fold_step);

  always_comb begin
    if (fold_sum > 18'sd32767) begin
      folded = 16'sd32767;
    end else if (fold_sum < -18'sd32768) begin
      folded = -16'sd32768;
    end else begin
      folded = fold_sum[15:0];
    end
    if (!second_q) begin
      component = 16'(held_new);
    end else if (restart_q) begin
      component = mean;
    end else begin
      component = folded;
    end
  end

  // ------------------------------------------------------------------
  // Component buffer, one clock gate
  // ------------------------------------------------------------------

  logic [255:0] buffer;
  logic         buffer_clk;

  cap_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= {component, buffer[255:16]};
  end

  logic [191:0] held_data;
  logic [447:0] write_all;

  for (genvar j = 0; j < 16; j++) begin : g_held
    assign held_data[12*j +: 12] = buffer[16*j +: 12];
  end

  // words 0 to 3 on symbol 10, 4 to 6 on symbol 3
  assign write_all  = {held_data, buffer};
  always_comb begin
    write_data = write_all[384 +: 64];
    for (int w = 0; w < 6; w++) begin
      if (write_word == 3'(w)) begin
        write_data = write_all[64*w +: 64];
      end
    end
  end

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  assign finish = busy && !issuing && stored == 5'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      holding <= 1'b0;
      step    <= '0;
      stored  <= '0;
    end else begin
      if (finish) begin
        holding <= 1'b1;
      end else if (written) begin
        holding <= 1'b0;
      end
      if (start) begin
        busy    <= 1'b1;
        issuing <= 1'b1;
        step    <= '0;
        stored  <= '0;
      end else begin
        if (issuing) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            issuing <= 1'b0;
          end
        end
        if (stage_valid[4]) begin
          stored <= stored + 5'd1;
        end
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
