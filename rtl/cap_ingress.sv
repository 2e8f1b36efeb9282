// ---------------------------------------------------------------------
// cap_ingress.sv
// Input pin registers, framing and subcarrier count
// ---------------------------------------------------------------------

module cap_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [191:0] in_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_config,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_extra,
  output logic [9:0]   beat_sub,
  output logic [2:0]   beat_nb,
  output logic [2:0]   beat_prb,
  output logic [3:0]   beat_index,
  output logic [3:0]   beat_symbol,
  output logic [191:0] beat_data
);

  localparam logic [1:0] KindConfig = 2'd2;

  // ===================================================================
  // Pin register pair
  // ===================================================================

  logic         main_valid;
  logic         main_pop;
  logic [1:0]   main_kind;
  logic         main_first;
  logic         main_last;
  logic [191:0] main_data;

  cap_ingress_skid #(.WIDTH(196)) u_pin_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_kind, in_first, in_last, in_data}),
    .out_valid (main_valid),
    .out_ready (main_pop),
    .out_data  ({main_kind, main_first, main_last, main_data})
  );

  // ===================================================================
  // Beat classification
  // ===================================================================

  logic       seen_first;
  logic       in_frame;
  logic       sub_over;
  logic [3:0] symbol;
  logic [9:0] sub;
  logic [2:0] nb;
  logic [2:0] prb;
  logic [3:0] index;

  logic       is_sample;
  logic       is_config;
  logic [3:0] alloc_end;
  logic       config_reject;
  logic       keep;
  logic       frame_ready;
  logic       load_frame;

  assign is_sample     = !main_kind[1];
  assign is_config     = (main_kind == KindConfig);
  assign alloc_end     = {1'b0, main_data[5:3]} + {1'b0, main_data[8:6]};
  assign config_reject = (alloc_end > 4'd6) || (main_data[19:17] > 3'd5);

  always_comb begin
    keep = 1'b0;
    if (is_sample) begin
      keep = main_first || (in_frame && (!sub_over || main_last));
    end else if (is_config) begin
      keep = (seen_first || main_first) && !config_reject;
    end
  end

  // The framing register pair has a registered ready, so the pop of the
  // pin registers does not wait for the distributor across the die.
  assign main_pop   = main_valid && (!keep || frame_ready);
  assign load_frame = main_valid && keep && frame_ready;

  // ===================================================================
  // Subcarrier and symbol count
  // ===================================================================

  logic [3:0] symbol_here;
  logic [9:0] sub_here;
  logic [2:0] nb_here;
  logic [2:0] prb_here;
  logic [3:0] index_here;
  logic       over_here;
  logic       count_load;
  logic       count_clk;

  assign symbol_here = main_first ? 4'd0 : symbol;
  assign sub_here    = main_first ? 10'd0 : sub;
  assign nb_here     = main_first ? 3'd0 : nb;
  assign prb_here    = main_first ? 3'd0 : prb;
  assign index_here  = main_first ? 4'd0 : index;
  assign over_here   = main_first ? 1'b0 : sub_over;
  assign count_load  = load_frame && is_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_first <= 1'b0;
    end else begin
      if (main_pop && main_first && (is_sample || (is_config && !config_reject))) begin
        seen_first <= 1'b1;
      end
    end
  end

  cap_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      sub_over <= 1'b0;
      symbol   <= 4'd0;
      sub      <= 10'd0;
      nb       <= 3'd0;
      prb      <= 3'd0;
      index    <= 4'd0;
    end else begin
      if (main_last) begin
        symbol   <= symbol_here + 4'd1;
        in_frame <= (symbol_here != 4'd13);
        sub      <= 10'd0;
        nb       <= 3'd0;
        prb      <= 3'd0;
        index    <= 4'd0;
        sub_over <= 1'b0;
      end else begin
        symbol   <= symbol_here;
        in_frame <= 1'b1;
        sub      <= sub_here + 10'd1;
        sub_over <= over_here || (sub_here == 10'd575);
        if (index_here == 4'd11) begin
          index <= 4'd0;
          if (prb_here == 3'd5) begin
            prb <= 3'd0;
            nb  <= nb_here + 3'd1;
          end else begin
            prb <= prb_here + 3'd1;
            nb  <= nb_here;
          end
        end else begin
          index <= index_here + 4'd1;
          prb   <= prb_here;
          nb    <= nb_here;
        end
      end
    end
  end

  // ===================================================================
  // Framing register pair
  // ===================================================================

  cap_ingress_skid #(.WIDTH(220)) u_frame_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (load_frame),
    .in_ready  (frame_ready),
    .in_data   ({is_config,
                 is_sample && main_first,
                 is_sample && main_last,
                 is_sample && over_here,
                 sub_here,
                 nb_here,
                 prb_here,
                 index_here,
                 symbol_here,
                 main_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_config,
                 beat_first,
                 beat_last,
                 beat_extra,
                 beat_sub,
                 beat_nb,
                 beat_prb,
                 beat_index,
                 beat_symbol,
                 beat_data})
  );

endmodule
