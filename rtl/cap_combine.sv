// ---------------------------------------------------------------------
// cap_combine.sv
// Repetition accumulation, block scaling and readout
// ---------------------------------------------------------------------

module cap_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Narrowband symbol announcement from the IDFT
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [35:0]  sym_record,

  // Time-domain points from the IDFT
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [31:0]  pt_data,
  input  logic [6:0]   pt_index,
  input  logic         pt_user,
  input  logic [3:0]   pt_exp,
  input  logic         pt_last,

  // Accumulator banks, bank b in slice b
  output logic [7:0]   bank_req_valid,
  output logic [7:0]   bank_req_write,
  output logic [71:0]  bank_req_addr,
  output logic [511:0] bank_req_wdata,
  input  logic [7:0]   bank_rsp_valid,
  input  logic [511:0] bank_rsp_data,

  // Readout beats to the egress
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [63:0]  beat_data,
  output logic [3:0]   beat_user,
  output logic [3:0]   beat_scale,
  output logic         beat_first,
  output logic         beat_last
);

  // ---------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_READ,
    ACC_WAIT,
    ACC_STREAM,
    ACC_DRAIN,
    ACC_WRITE
  } acc_state_t;

  typedef enum logic [1:0] {
    MODE_SKIP,
    MODE_ZERO,
    MODE_WRITE,
    MODE_ADD
  } mode_t;

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_RUN,
    OUT_DRAIN
  } out_state_t;

  acc_state_t  acc_state;
  logic [35:0] record;
  logic [2:0]  bank;
  logic [3:0]  symbol;
  logic [2:0]  rep;
  logic [2:0]  step;
  logic [2:0]  pending;
  logic [3:0]  stored_exp [2];
  mode_t       mode [2];
  logic [3:0]  point_exp [2];
  logic [7:0]  busy;

  logic        acc_req_valid;
  logic        acc_req_write;
  logic [8:0]  acc_req_addr;
  logic [63:0] acc_req_wdata;
  logic [63:0] acc_rsp;

  logic        point_valid;
  logic [1:0]  point_lane;
  logic [8:0]  point_addr;
  logic        point_add;
  logic        point_zero;
  logic        p_valid [1:4];
  logic [1:0]  p_lane [1:4];
  logic [8:0]  p_addr [1:4];
  logic [7:0]  p_soft_i [3:4];
  logic [7:0]  p_soft_q [3:4];
  logic [26:0] p_shift_i;
  logic [26:0] p_shift_q;
  logic [31:0] p_data;
  logic [5:0]  p_total;
  logic        p_add [1:4];
  logic        p_zero [1:4];
  logic [63:0] merged;
  logic        write_due;

  out_state_t       out_state;
  logic [7:0][13:0] queue_data;
  logic [2:0]       queue_read;
  logic [2:0]       queue_write;
  logic [3:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic [2:0]       out_bank;
  logic [2:0]       out_prbs;
  logic [3:0]       out_users [2];
  logic             out_user;
  logic [3:0]       out_symbol;
  logic [4:0]       out_word;
  logic             out_req_valid;
  logic [8:0]       out_req_addr;
  logic [3:0]       r_valid;
  logic [3:0]       r_exponent;
  logic [3:0]       r_first;
  logic [3:0]       r_last;
  logic [3:0]       r_user [4];
  logic [3:0]       scale;
  logic [63:0]      out_rsp;
  logic [2:0]       in_flight;

  logic [3:0][73:0] beats;
  logic [1:0]       beat_read;
  logic [1:0]       beat_write;
  logic [2:0]       beat_count;
  logic             beat_push;
  logic             beat_pop;

  // ---------------------------------------------------------------------
  // Soft symbol arithmetic
  // ---------------------------------------------------------------------

  // A value is softened in two steps. The first shifts v x 2^8 right by
  // total - 1, where total = t + 8, and the second rounds the last bit off
  // and saturates to 8 - rep bits.
  function automatic logic [26:0] presoften(input logic signed [15:0] value,
                                            input logic [5:0] total);
    logic signed [26:0] wide;
    wide = 27'(value) <<< 8;
    if (total == 6'd0) begin
      presoften = wide <<< 1;
    end else if (total >= 6'd25) begin
      presoften = 27'sd0;
    end else begin
      presoften = wide >>> (total - 6'd1);
    end
  endfunction

  function automatic logic [7:0] soften(input logic signed [26:0] shifted_twice,
                                        input logic [2:0] headroom);
    logic signed [26:0] shifted;
    logic signed [26:0] limit;
    shifted = (shifted_twice + 27'sd1) >>> 1;
    limit   = 27'sd1 <<< (3'd7 - headroom);
    if (shifted >= limit) begin
      soften = 8'(limit - 27'sd1);
    end else if (shifted < -limit) begin
      soften = 8'(-limit);
    end else begin
      soften = shifted[7:0];
    end
  endfunction

  function automatic logic [7:0] add_soft(input logic signed [7:0] old,
                                          input logic signed [7:0] extra);
    logic signed [8:0] sum;
    sum = 9'(old) + 9'(extra);
    if (sum > 9'sd127) begin
      add_soft = 8'h7F;
    end else if (sum < -9'sd128) begin
      add_soft = 8'h80;
    end else begin
      add_soft = sum[7:0];
    end
  endfunction

  // ---------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------

  assign bank   = record[2:0];
  assign symbol = record[21:18];
  assign rep    = record[26:24];

  assign sym_ready = (acc_state == ACC_IDLE) & ~busy[sym_record[2:0]];
  assign pt_ready  = (acc_state == ACC_STREAM);

  function automatic mode_t choose(input logic first, input logic invalid,
                                   input logic set);
    if (first) begin
      choose = invalid ? MODE_ZERO : MODE_WRITE;
    end else if (invalid) begin
      choose = MODE_SKIP;
    end else begin
      choose = set ? MODE_ADD : MODE_WRITE;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state <= ACC_IDLE;
      step      <= 3'd0;
      pending   <= 3'd0;
    end else begin
      case (acc_state)
        ACC_IDLE: begin
          if (sym_valid && sym_ready) begin
            acc_state <= ACC_READ;
            step      <= 3'd0;
          end
        end
        ACC_READ: begin
          step <= step + 3'd1;
          if (step == 3'd1) begin
            acc_state <= ACC_WAIT;
          end
        end
        ACC_WAIT: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            acc_state <= ACC_STREAM;
          end
        end
        ACC_STREAM: begin
          if (pt_valid && pt_last) begin
            acc_state <= ACC_DRAIN;
            pending   <= 3'd0;
          end
        end
        ACC_DRAIN: begin
          pending <= pending + 3'd1;
          if (pending == 3'd6) begin
            acc_state <= ACC_WRITE;
            step      <= 3'd0;
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd1) begin
            acc_state <= ACC_IDLE;
          end
        end
      endcase
    end
  end

  logic record_load;
  logic record_clk;

  assign record_load = (acc_state == ACC_IDLE) && sym_valid && sym_ready;

  cap_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= sym_record;
  end

  // Exponent words return four cycles after the request is registered.
  always_ff @(posedge clk) begin
    if (acc_state == ACC_WAIT && (step == 3'd4 || step == 3'd5)) begin
      stored_exp[step[0]] <= acc_rsp[3:0];
      mode[step[0]]       <= choose(record[22], record[35], acc_rsp[4]);
    end
    if (pt_valid) begin
      point_exp[pt_user] <= pt_exp;
    end
  end

  // ---------------------------------------------------------------------
  // Point pipeline
  // ---------------------------------------------------------------------

  logic [5:0] total_now;

  always_comb begin
    logic [6:0] wide_total;
    mode_t      point_mode;
    point_mode = mode[pt_user];
    if (point_mode == MODE_ADD) begin
      wide_total = 7'd15 + {4'd0, rep} + {3'd0, pt_exp} - {3'd0, stored_exp[pt_user]};
    end else begin
      wide_total = 7'd15 + {4'd0, rep};
    end
    total_now = wide_total[5:0];
    point_valid  = pt_valid & (acc_state == ACC_STREAM) & (point_mode != MODE_SKIP);
    point_add    = (point_mode == MODE_ADD);
    point_zero   = (point_mode == MODE_ZERO);
    point_lane   = pt_index[1:0];
    point_addr   = (pt_user ? 9'd216 : 9'd0) + 9'({5'd0, symbol} * 9'd18) +
                  {4'd0, pt_index[6:2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 5; stage++) begin
        p_valid[stage] <= 1'b0;
      end
    end else begin
      p_valid[1] <= point_valid;
      for (int stage = 2; stage < 5; stage++) begin
        p_valid[stage] <= p_valid[stage-1];
      end
    end
  end

  // The value is softened over the two cycles after the point, so the
  // shift amount comes from a register.
  always_ff @(posedge clk) begin
    p_data      <= pt_data;
    p_total     <= total_now;
    p_shift_i   <= presoften(p_data[15:0], p_total);
    p_shift_q   <= presoften(p_data[31:16], p_total);
    p_soft_i[3] <= soften(p_shift_i, rep);
    p_soft_q[3] <= soften(p_shift_q, rep);
    p_soft_i[4] <= p_soft_i[3];
    p_soft_q[4] <= p_soft_q[3];
    p_lane[1] <= point_lane;
    p_addr[1] <= point_addr;
    p_add[1]  <= point_add;
    p_zero[1] <= point_zero;
    for (int stage = 2; stage < 5; stage++) begin
      p_lane[stage]   <= p_lane[stage-1];
      p_addr[stage]   <= p_addr[stage-1];
      p_add[stage]    <= p_add[stage-1];
      p_zero[stage]   <= p_zero[stage-1];
    end
  end

  // The read word is visible four cycles after the point. Its merge is
  // registered, and the write goes out a cycle later, on the parity that
  // the reads of the following points leave free.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] old_i;
      logic [7:0] old_q;
      old_i = acc_rsp[16*lane +: 8];
      old_q = acc_rsp[16*lane+8 +: 8];
      if (p_lane[4] == 2'(lane)) begin
        if (p_zero[4]) begin
          merged[16*lane +: 16] <= 16'd0;
        end else if (p_add[4]) begin
          merged[16*lane +: 16] <= {add_soft(old_q, p_soft_q[4]), add_soft(old_i, p_soft_i[4])};
        end else begin
          merged[16*lane +: 16] <= {p_soft_q[4], p_soft_i[4]};
        end
      end else begin
        merged[16*lane +: 16] <= {old_q, old_i};
      end
    end
  end

  logic [8:0] merged_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= p_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    merged_addr <= p_addr[4];
  end

  // ---------------------------------------------------------------------
  // Accumulation requests
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req_valid <= 1'b0;
      acc_req_write <= 1'b0;
    end else begin
      acc_req_valid <= write_due | point_valid | (acc_state == ACC_READ) |
                       ((acc_state == ACC_WRITE) &&
                        (mode[step[0]] == MODE_ZERO || mode[step[0]] == MODE_WRITE));
      acc_req_write <= write_due | (acc_state == ACC_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      acc_req_addr <= merged_addr;
    end else if (point_valid) begin
      acc_req_addr <= point_addr;
    end else begin
      acc_req_addr <= 9'd432 + (step[0] ? 9'd12 : 9'd0) + {5'd0, symbol};
    end
  end

  // The write word holds through point reads and exponent reads
  logic wdata_load;
  logic wdata_clk;

  assign wdata_load = write_due || !(point_valid || (acc_state == ACC_READ));

  cap_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (write_due) begin
      acc_req_wdata <= merged;
    end else begin
      acc_req_wdata <= (mode[step[0]] == MODE_WRITE) ? {59'd0, 1'b1, point_exp[step[0]]}
                                                     : 64'd0;
    end
  end

  assign acc_rsp = bank_rsp_data[64*bank +: 64];

  // ---------------------------------------------------------------------
  // Readout queue
  // ---------------------------------------------------------------------

  assign queue_push = (acc_state == ACC_WRITE) && (step == 3'd1) && record[23] &&
                      (symbol == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      busy        <= 8'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
        busy[bank]  <= 1'b1;
      end
      if (queue_pop) begin
        queue_read      <= queue_read + 3'd1;
        busy[out_bank]  <= 1'b0;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  cap_gated_words #(.WORDS(8), .WIDTH(14)) u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (queue_push),
    .write_index (queue_write),
    .write_data  ({record[34:27], record[17:15], bank}),
    .words       (queue_data)
  );

  // ---------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------

  logic       out_issue;
  logic [4:0] out_words;
  logic       readout_load;
  logic       readout_clk;
  logic       out_address_clk;

  assign out_words    = {1'b0, out_prbs, 1'b0} + {2'd0, out_prbs};
  assign out_issue    = (out_state == OUT_RUN) &&
                        ({1'b0, beat_count} + {1'b0, in_flight} < 4'd4);
  assign queue_pop    = (out_state == OUT_DRAIN) && (in_flight == 3'd0) && !out_req_valid;
  assign readout_load = (out_state == OUT_IDLE) && (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state     <= OUT_IDLE;
      out_req_valid <= 1'b0;
      out_user      <= 1'b0;
      out_symbol    <= 4'd0;
      out_word      <= 5'd0;
    end else begin
      out_req_valid <= out_issue;
      case (out_state)
        OUT_IDLE: begin
          if (queue_count != 4'd0) begin
            out_state  <= OUT_RUN;
            out_user   <= 1'b0;
            out_symbol <= 4'd0;
            out_word   <= 5'd31;
          end
        end
        OUT_RUN: begin
          if (out_issue) begin
            if (out_word == out_words - 5'd1) begin
              out_word <= 5'd31;
              if (out_symbol == 4'd11) begin
                out_symbol <= 4'd0;
                if (out_user) begin
                  out_state <= OUT_DRAIN;
                end
                out_user <= ~out_user;
              end else begin
                out_symbol <= out_symbol + 4'd1;
              end
            end else begin
              out_word <= out_word + 5'd1;
            end
          end
        end
        default: begin
          if (queue_pop) begin
            out_state <= OUT_IDLE;
          end
        end
      endcase
    end
  end

  // Block fields
  cap_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_load),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank <= 3'd0;
      out_prbs <= 3'd1;
    end else begin
      out_bank <= queue_data[queue_read][2:0];
      out_prbs <= queue_data[queue_read][5:3];
    end
  end

  always_ff @(posedge readout_clk) begin
    out_users[0] <= queue_data[queue_read][9:6];
    out_users[1] <= queue_data[queue_read][13:10];
  end

  // Read address
  cap_clock_gate u_out_address_gate (
    .clk         (clk),
    .enable      (out_issue),
    .test_enable (scan_en),
    .gated_clk   (out_address_clk)
  );

  always_ff @(posedge out_address_clk) begin
    if (out_word == 5'd31) begin
      out_req_addr <= 9'd432 + (out_user ? 9'd12 : 9'd0) + {5'd0, out_symbol};
    end else begin
      out_req_addr <= (out_user ? 9'd216 : 9'd0) + 9'({5'd0, out_symbol} * 9'd18) +
                      {4'd0, out_word};
    end
  end

  // Read tags, four cycles from issue to data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid   <= 4'd0;
      in_flight <= 3'd0;
    end else begin
      r_valid   <= {r_valid[2:0], out_issue};
      in_flight <= in_flight + {2'd0, out_issue} - {2'd0, r_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    r_exponent <= {r_exponent[2:0], (out_word == 5'd31)};
    r_first    <= {r_first[2:0], (out_symbol == 4'd0) && (out_word == 5'd0)};
    r_last     <= {r_last[2:0], (out_symbol == 4'd11) && (out_word == out_words - 5'd1)};
    r_user[0]  <= out_users[out_user];
    for (int stage = 1; stage < 4; stage++) begin
      r_user[stage] <= r_user[stage-1];
    end
  end

  assign out_rsp   = bank_rsp_data[64*out_bank +: 64];
  assign beat_push = r_valid[3] & ~r_exponent[3];

  always_ff @(posedge clk) begin
    if (r_valid[3] && r_exponent[3]) begin
      scale <= out_rsp[4] ? out_rsp[3:0] : 4'd0;
    end
  end

  // ---------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------

  assign beat_valid = (beat_count != 3'd0);
  assign beat_pop   = beat_valid & beat_ready;
  assign {beat_last, beat_first, beat_scale, beat_user, beat_data} = beats[beat_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_read  <= 2'd0;
      beat_write <= 2'd0;
      beat_count <= 3'd0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count + {2'd0, beat_push} - {2'd0, beat_pop};
    end
  end

  cap_gated_words #(.WORDS(4), .WIDTH(74)) u_beats (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (beat_push),
    .write_index (beat_write),
    .write_data  ({r_last[3], r_first[3], scale, r_user[3], out_rsp}),
    .words       (beats)
  );

  // ---------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_req_valid[b]          = (acc_req_valid && bank == 3'(b)) ||
                                        (out_req_valid && out_bank == 3'(b));
    assign bank_req_write[b]          = acc_req_write && bank == 3'(b);
    assign bank_req_addr[9*b +: 9]    = (acc_req_valid && bank == 3'(b)) ? acc_req_addr
                                                                        : out_req_addr;
    assign bank_req_wdata[64*b +: 64] = acc_req_wdata;
  end

endmodule
