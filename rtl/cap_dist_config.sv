// ---------------------------------------------------------------------
// cap_dist_config.sv
// Narrowband configuration tables and block state
// ---------------------------------------------------------------------

module cap_dist_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            config_write,
  input  logic [47:0]     config_data,
  input  logic            apply,
  input  logic [7:0]      mark_symbol3,
  input  logic [7:0]      mark_pair,

  output logic [7:0][2:0]  active_first,
  output logic [7:0][2:0]  active_prbs,
  output logic [7:0][3:0]  active_user0,
  output logic [7:0][3:0]  active_user1,
  output logic [7:0][2:0]  active_rep,
  output logic [7:0][2:0]  active_weight,
  output logic [7:0][15:0] active_noise,
  output logic [7:0]       idle,
  output logic [7:0][4:0]  repetition,
  output logic [7:0]       restart,
  output logic [7:0]       has_mean,
  output logic [7:0]       symbol3_done
);

  // ===================================================================
  // Configuration beat fields
  // ===================================================================

  logic [2:0]  field_nb;
  logic [2:0]  field_first;
  logic [2:0]  field_prbs;
  logic [3:0]  field_user0;
  logic [3:0]  field_user1;
  logic [2:0]  field_rep;
  logic [2:0]  field_weight;
  logic [15:0] field_noise;

  assign field_nb     = config_data[2:0];
  assign field_first  = config_data[5:3];
  assign field_prbs   = config_data[8:6];
  assign field_user0  = config_data[12:9];
  assign field_user1  = config_data[16:13];
  assign field_rep    = config_data[19:17];
  assign field_weight = config_data[22:20];
  assign field_noise  = config_data[47:32];

  // ===================================================================
  // Pending entries
  // ===================================================================

  logic [7:0][2:0]  pending_first;
  logic [7:0][2:0]  pending_prbs;
  logic [7:0][3:0]  pending_user0;
  logic [7:0][3:0]  pending_user1;
  logic [7:0][2:0]  pending_rep;
  logic [7:0][2:0]  pending_weight;
  logic [7:0][15:0] pending_noise;
  logic [7:0]       pending_clk;
  logic [7:0]       pending_load;

  for (genvar n = 0; n < 8; n++) begin : g_pending
    assign pending_load[n] = config_write && (field_nb == 3'(n));

    cap_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_load[n]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[n])
    );

    logic [35:0] entry;

    always_ff @(posedge pending_clk[n]) begin
      entry <= {field_noise, field_weight, field_rep, field_user1, field_user0, field_prbs, field_first};
    end

    assign pending_first[n]  = entry[2:0];
    assign pending_prbs[n]   = entry[5:3];
    assign pending_user0[n]  = entry[9:6];
    assign pending_user1[n]  = entry[13:10];
    assign pending_rep[n]    = entry[16:14];
    assign pending_weight[n] = entry[19:17];
    assign pending_noise[n]  = entry[35:20];
  end

  // ===================================================================
  // Block boundary decision
  // ===================================================================

  logic [7:0] renewed;
  logic [7:0] last_repetition;
  logic [7:0] boundary;
  logic [7:0] take;
  logic [7:0] changed;
  logic [7:0] restart_event;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      last_repetition[n] = (repetition[n] == ((5'd1 << active_rep[n]) - 5'd1));
      boundary[n]        = idle[n] || last_repetition[n];
      take[n]            = boundary[n] && renewed[n] && (pending_prbs[n] != 3'd0);
      changed[n]         = (pending_first[n] != active_first[n])
                        || (pending_prbs[n] != active_prbs[n])
                        || (pending_user0[n] != active_user0[n])
                        || (pending_user1[n] != active_user1[n]);
      restart_event[n]   = take[n] && (idle[n] || changed[n]);
    end
  end

  // ===================================================================
  // Active entries
  // ===================================================================

  logic       tuning_clk;
  logic [7:0] alloc_clk;
  logic [7:0] alloc_load;

  assign alloc_load = {8{apply}} & take;

  cap_clock_gate u_tuning_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (tuning_clk)
  );

  always_ff @(posedge tuning_clk) begin
    active_weight <= pending_weight;
    active_noise  <= pending_noise;
  end

  for (genvar n = 0; n < 8; n++) begin : g_active
    cap_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_load[n]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk[n])
    );

    logic [16:0] entry;

    always_ff @(posedge alloc_clk[n]) begin
      entry <= {pending_rep[n], pending_user1[n], pending_user0[n], pending_prbs[n], pending_first[n]};
    end

    assign active_first[n] = entry[2:0];
    assign active_prbs[n]  = entry[5:3];
    assign active_user0[n] = entry[9:6];
    assign active_user1[n] = entry[13:10];
    assign active_rep[n]   = entry[16:14];
  end

  // ===================================================================
  // Block state
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      renewed      <= 8'h00;
      idle         <= 8'hff;
      restart      <= 8'hff;
      has_mean     <= 8'h00;
      symbol3_done <= 8'h00;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (apply) begin
          symbol3_done[n] <= 1'b0;
          if (boundary[n]) begin
            renewed[n] <= 1'b0;
            idle[n]    <= !take[n];
          end
          if (restart_event[n]) begin
            restart[n]  <= 1'b1;
            has_mean[n] <= 1'b0;
          end
        end else begin
          if (pending_load[n]) begin
            renewed[n] <= 1'b1;
          end
          if (mark_symbol3[n]) begin
            symbol3_done[n] <= 1'b1;
          end
          if (mark_pair[n]) begin
            restart[n]  <= 1'b0;
            has_mean[n] <= 1'b1;
          end
        end
      end
    end
  end

  // Repetition counts load on apply alone, so they share the tuning gate.
  always_ff @(posedge tuning_clk or negedge rst_n) begin
    if (!rst_n) begin
      repetition <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (boundary[n]) begin
          repetition[n] <= 5'd0;
        end else begin
          repetition[n] <= repetition[n] + 5'd1;
        end
      end
    end
  end

endmodule
