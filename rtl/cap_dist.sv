// ---------------------------------------------------------------------
// cap_dist.sv
// Subcarrier distributor with fence and records
// ---------------------------------------------------------------------

module cap_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_config,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_extra,
  input  logic [9:0]   beat_sub,
  input  logic [2:0]   beat_nb,
  input  logic [2:0]   beat_prb,
  input  logic [3:0]   beat_index,
  input  logic [3:0]   beat_symbol,
  input  logic [191:0] beat_data,

  output logic [3:0]   sub_valid,
  input  logic [3:0]   sub_ready,
  output logic [63:0]  sub_data,
  output logic [7:0]   sub_tag,
  input  logic [3:0]   dmrs_busy,
  input  logic         xbar_empty,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [35:0]  rec_data
);

  // ===================================================================
  // Configuration tables
  // ===================================================================

  logic             config_write;
  logic             apply;
  logic [7:0]       mark_symbol3;
  logic [7:0]       mark_pair;
  logic [7:0][2:0]  active_first;
  logic [7:0][2:0]  active_prbs;
  logic [7:0][3:0]  active_user0;
  logic [7:0][3:0]  active_user1;
  logic [7:0][2:0]  active_rep;
  logic [7:0][2:0]  active_weight;
  logic [7:0][15:0] active_noise;
  logic [7:0]       idle;
  logic [7:0][4:0]  repetition;
  logic [7:0]       restart;
  logic [7:0]       has_mean;
  logic [7:0]       symbol3_done;

  cap_dist_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_data   (beat_data[47:0]),
    .apply         (apply),
    .mark_symbol3  (mark_symbol3),
    .mark_pair     (mark_pair),
    .active_first  (active_first),
    .active_prbs   (active_prbs),
    .active_user0  (active_user0),
    .active_user1  (active_user1),
    .active_rep    (active_rep),
    .active_weight (active_weight),
    .active_noise  (active_noise),
    .idle          (idle),
    .repetition    (repetition),
    .restart       (restart),
    .has_mean      (has_mean),
    .symbol3_done  (symbol3_done)
  );

  // ===================================================================
  // Dealer state
  // ===================================================================

  localparam logic [1:0] FlushNone     = 2'd0;
  localparam logic [1:0] FlushSymbol   = 2'd1;
  localparam logic [1:0] FlushSubframe = 2'd2;

  logic [1:0] flush_mode;
  logic [3:0] record_symbol;
  logic [3:0] record_nb;
  logic [6:0] run_count;
  logic [4:0] sequence_number;
  logic       applied;
  logic [1:0] beat_step;
  logic [1:0] deal_lane;
  logic [1:0] lane_next;
  logic       fence_armed;
  logic       dmrs_dealt;
  logic [2:0] quiet_cycles;

  // ===================================================================
  // Beat decode
  // ===================================================================

  logic [2:0] nb_first;
  logic [2:0] nb_prbs;
  logic [3:0] nb_end;
  logic       is_dmrs;
  logic       is_second_dmrs;
  logic       is_data;
  logic       in_range;
  logic       allocated;
  logic       last_position;
  logic [6:0] point;
  logic [1:0] step_last;

  assign nb_first       = active_first[beat_nb];
  assign nb_prbs        = active_prbs[beat_nb];
  assign nb_end         = {1'b0, nb_first} + {1'b0, nb_prbs};
  assign is_dmrs        = (beat_symbol < 4'd2);
  assign is_second_dmrs = (beat_symbol == 4'd1);
  assign is_data        = !is_dmrs;
  assign in_range       = (beat_prb >= nb_first) && ({1'b0, beat_prb} < nb_end);
  assign allocated      = !beat_extra && !idle[beat_nb] && in_range
                       && (!is_second_dmrs || symbol3_done[beat_nb]);
  assign last_position  = ({1'b0, beat_prb} == (nb_end - 4'd1)) && (beat_index == 4'd11);
  assign point          = 7'(4'(beat_prb - nb_first) * 4'd12) + 7'(beat_index);
  assign step_last      = is_dmrs ? 2'd3 : 2'd2;

  // ===================================================================
  // Deal bus handshake
  // ===================================================================

  logic       bus_moves;
  logic       bus_free;
  logic       fence_open;
  logic       lane_found;
  logic [1:0] lane_choice;
  logic       record_free;

  assign bus_moves    = |(sub_valid & sub_ready);
  assign bus_free     = !(|sub_valid) || bus_moves;
  assign record_free  = !rec_valid || rec_ready;
  assign fence_open   = (quiet_cycles == 3'd4) && !(|dmrs_busy) && xbar_empty;

  always_comb begin
    lane_found  = 1'b0;
    lane_choice = 2'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (sub_ready[2'(lane_next + 2'(offset))]) begin
        lane_found  = 1'b1;
        lane_choice = 2'(lane_next + 2'(offset));
      end
    end
  end

  // ===================================================================
  // Beat control
  // ===================================================================

  logic sample_beat;
  logic start_pending;
  logic emits_record;
  logic load_header;
  logic load_data;
  logic take_sample;

  assign sample_beat   = beat_valid && !beat_config && (flush_mode == FlushNone);
  assign start_pending = sample_beat && beat_first && !applied;
  assign emits_record  = allocated && is_data && last_position;

  always_comb begin
    load_header = 1'b0;
    load_data   = 1'b0;
    take_sample = 1'b0;
    if (sample_beat && !start_pending) begin
      if (!allocated) begin
        take_sample = 1'b1;
      end else if (beat_step == 2'd0) begin
        load_header = bus_free && lane_found && (!fence_armed || fence_open);
      end else begin
        load_data   = bus_free && ((beat_step != step_last) || !emits_record || record_free);
        take_sample = load_data && (beat_step == step_last);
      end
    end
  end

  assign config_write = beat_valid && beat_config && (flush_mode == FlushNone);
  assign apply        = start_pending && (record_symbol == 4'd12);
  assign beat_ready   = config_write || take_sample;

  always_comb begin
    mark_symbol3 = 8'h00;
    mark_pair    = 8'h00;
    if (take_sample && allocated && last_position) begin
      mark_symbol3[beat_nb] = (beat_symbol == 4'd0);
      mark_pair[beat_nb]    = is_second_dmrs;
    end
  end

  // ===================================================================
  // Deal bus register
  // ===================================================================

  logic [63:0] header;
  logic [7:0]  tag_here;
  logic        deal_load;
  logic        deal_clk;

  assign header = {22'd0,
                   active_noise[beat_nb],
                   !has_mean[beat_nb],
                   sequence_number,
                   beat_nb,
                   point,
                   beat_sub};

  assign tag_here = {active_weight[beat_nb],
                     restart[beat_nb],
                     is_second_dmrs,
                     is_dmrs,
                     beat_step};

  assign deal_load = load_header || load_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 4'b0000;
    end else begin
      if (load_header) begin
        sub_valid <= 4'b0001 << lane_choice;
      end else if (load_data) begin
        sub_valid <= 4'b0001 << deal_lane;
      end else if (bus_moves) begin
        sub_valid <= 4'b0000;
      end
    end
  end

  cap_clock_gate u_deal_gate (
    .clk         (clk),
    .enable      (deal_load),
    .test_enable (scan_en),
    .gated_clk   (deal_clk)
  );

  always_ff @(posedge deal_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_tag <= 8'd0;
    end else begin
      sub_tag <= tag_here;
    end
  end

  always_ff @(posedge deal_clk) begin
    if (load_header) begin
      sub_data <= header;
    end else begin
      case (beat_step)
        2'd1:    sub_data <= beat_data[63:0];
        2'd2:    sub_data <= beat_data[127:64];
        default: sub_data <= beat_data[191:128];
      endcase
    end
  end

  // ===================================================================
  // Lane choice and fence
  // ===================================================================

  // The beat count selects its own load through the deal gate's enable,
  // so it stays on the ungated clock with the other state bits. On the
  // gated clock the testbench failed from one of its random start states
  // in simulation without delays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_step    <= 2'd0;
      deal_lane    <= 2'd0;
      lane_next    <= 2'd0;
      fence_armed  <= 1'b0;
      dmrs_dealt   <= 1'b0;
      quiet_cycles <= 3'd0;
    end else begin
      if (load_header) begin
        beat_step <= 2'd1;
        deal_lane <= lane_choice;
        lane_next <= lane_choice + 2'd1;
      end else if (load_data) begin
        beat_step <= take_sample ? 2'd0 : beat_step + 2'd1;
      end

      // The fence is armed when a symbol that dealt DMRS work ends, either
      // at its last beat or at the start of the next subframe.
      if (load_header) begin
        fence_armed <= 1'b0;
        dmrs_dealt  <= dmrs_dealt || is_dmrs;
      end else if ((take_sample && beat_last) || apply) begin
        fence_armed <= fence_armed || dmrs_dealt;
        dmrs_dealt  <= 1'b0;
      end

      if (|sub_valid) begin
        quiet_cycles <= 3'd0;
      end else if (quiet_cycles != 3'd4) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
    end
  end

  // ===================================================================
  // Record engine
  // ===================================================================

  logic        flushing;
  logic [7:0]  flush_pending;
  logic [2:0]  flush_nb;
  logic        flush_found;
  logic        flush_emit;
  logic        flush_wrap;
  logic [3:0]  record_nb_after;
  logic [7:0]  symbol_pending;
  logic        symbol_done;
  logic        record_load;
  logic [2:0]  record_nb_here;
  logic [6:0]  record_count;
  logic        record_clk;

  // Records still owed in this data symbol, by narrowband
  assign flushing      = (flush_mode != FlushNone);
  assign flush_pending = ~idle & (8'hff << record_nb);

  always_comb begin
    flush_found = 1'b0;
    flush_nb    = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (flush_pending[n]) begin
        flush_found = 1'b1;
        flush_nb    = 3'(n);
      end
    end
  end

  assign flush_emit     = flushing && flush_found && record_free;
  assign flush_wrap     = flushing && !flush_found;
  assign record_load    = flush_emit || (take_sample && emits_record);
  assign record_nb_here = flushing ? flush_nb : beat_nb;
  assign record_count   = flushing ? run_count : run_count + 7'd1;

  // A data symbol whose records are all sent ends without a flush cycle,
  // so unallocated beats keep their rate of one per cycle.
  assign record_nb_after = emits_record ? {1'b0, beat_nb} + 4'd1 : record_nb;
  assign symbol_pending  = ~idle & (8'hff << record_nb_after);
  assign symbol_done     = take_sample && beat_last && is_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (record_load) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  cap_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 36'd0;
    end else begin
      rec_data <= {!has_mean[record_nb_here],
                   active_user1[record_nb_here],
                   active_user0[record_nb_here],
                   active_rep[record_nb_here],
                   repetition[record_nb_here] == ((5'd1 << active_rep[record_nb_here]) - 5'd1),
                   repetition[record_nb_here] == 5'd0,
                   record_symbol,
                   active_prbs[record_nb_here],
                   record_count,
                   sequence_number,
                   record_nb_here};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_mode      <= FlushNone;
      record_symbol   <= 4'd12;
      record_nb       <= 4'd0;
      run_count       <= 7'd0;
      sequence_number <= 5'd0;
      applied         <= 1'b0;
    end else begin
      if (apply) begin
        applied       <= 1'b1;
        record_symbol <= 4'd0;
        record_nb     <= 4'd0;
        run_count     <= 7'd0;
      end else if (start_pending) begin
        flush_mode <= FlushSubframe;
      end else if (take_sample) begin
        applied <= 1'b0;
        if (emits_record) begin
          run_count <= 7'd0;
        end else if (allocated && is_data) begin
          run_count <= run_count + 7'd1;
        end
        if (symbol_done && (symbol_pending == 8'h00)) begin
          record_nb       <= 4'd0;
          run_count       <= 7'd0;
          record_symbol   <= record_symbol + 4'd1;
          sequence_number <= sequence_number + 5'd1;
        end else begin
          record_nb <= record_nb_after;
          if (symbol_done) begin
            flush_mode <= FlushSymbol;
          end
        end
      end

      if (flush_emit) begin
        record_nb <= {1'b0, flush_nb} + 4'd1;
        run_count <= 7'd0;
      end else if (flush_wrap) begin
        record_nb       <= 4'd0;
        run_count       <= 7'd0;
        record_symbol   <= record_symbol + 4'd1;
        sequence_number <= sequence_number + 5'd1;
        if ((flush_mode == FlushSymbol) || (record_symbol == 4'd11)) begin
          flush_mode <= FlushNone;
        end
      end
    end
  end

endmodule
