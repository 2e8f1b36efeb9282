// ---------------------------------------------------------------------
// cap_idft.sv
// Mixed-radix inverse DFT with block floating point
// ---------------------------------------------------------------------

module cap_idft (
  input  logic         clk,
  input  logic         rst_n,

  // Buffer hand-over from the collector
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [35:0]  job_record,
  output logic         job_done,

  // Buffer access
  output logic         buf_enable,
  output logic         buf_write,
  output logic [7:0]   buf_addr,
  output logic [31:0]  buf_wdata,
  input  logic [31:0]  buf_rdata,

  // Narrowband symbol announcement to the combiner
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [35:0]  sym_record,

  // Time-domain points to the combiner
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [31:0]  pt_data,
  output logic [6:0]   pt_index,
  output logic         pt_user,
  output logic [3:0]   pt_exp,
  output logic         pt_last
);

  // ---------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------

  // Quarter-wave sine in Q14, steps of 1/720 of a turn. Only the steps
  // that the transform sizes address are filled.
  function automatic logic [14:0] quarter_sine(input logic [7:0] step);
    case (step)
      8'd0:   quarter_sine = 15'd0;
      8'd10:  quarter_sine = 15'd1428;
      8'd12:  quarter_sine = 15'd1713;
      8'd15:  quarter_sine = 15'd2139;
      8'd20:  quarter_sine = 15'd2845;
      8'd24:  quarter_sine = 15'd3406;
      8'd30:  quarter_sine = 15'd4240;
      8'd36:  quarter_sine = 15'd5063;
      8'd40:  quarter_sine = 15'd5604;
      8'd45:  quarter_sine = 15'd6270;
      8'd48:  quarter_sine = 15'd6664;
      8'd50:  quarter_sine = 15'd6924;
      8'd60:  quarter_sine = 15'd8192;
      8'd70:  quarter_sine = 15'd9397;
      8'd72:  quarter_sine = 15'd9630;
      8'd75:  quarter_sine = 15'd9974;
      8'd80:  quarter_sine = 15'd10531;
      8'd84:  quarter_sine = 15'd10963;
      8'd90:  quarter_sine = 15'd11585;
      8'd96:  quarter_sine = 15'd12176;
      8'd100: quarter_sine = 15'd12551;
      8'd105: quarter_sine = 15'd12998;
      8'd108: quarter_sine = 15'd13255;
      8'd110: quarter_sine = 15'd13421;
      8'd120: quarter_sine = 15'd14189;
      8'd130: quarter_sine = 15'd14849;
      8'd132: quarter_sine = 15'd14968;
      8'd135: quarter_sine = 15'd15137;
      8'd140: quarter_sine = 15'd15396;
      8'd144: quarter_sine = 15'd15582;
      8'd150: quarter_sine = 15'd15826;
      8'd156: quarter_sine = 15'd16026;
      8'd160: quarter_sine = 15'd16135;
      8'd165: quarter_sine = 15'd16244;
      8'd168: quarter_sine = 15'd16294;
      8'd170: quarter_sine = 15'd16322;
      8'd180: quarter_sine = 15'd16384;
      default: quarter_sine = 15'd0;
    endcase
  endfunction

  // Coefficients of the m-point DFT by size, output k and term n, as
  // {sine, cosine}. Unlisted entries are the angle 0.
  function automatic logic [31:0] term_coefficient(input logic [5:0] key);
    case (key)
      6'd18: term_coefficient = {16'sd0, -16'sd16384};
      6'd22: term_coefficient = {16'sd0, -16'sd16384};
      6'd26: term_coefficient = {16'sd14189, -16'sd8192};
      6'd27: term_coefficient = {-16'sd14189, -16'sd8192};
      6'd28: term_coefficient = {-16'sd14189, -16'sd8192};
      6'd29: term_coefficient = {16'sd14189, -16'sd8192};
      6'd34: term_coefficient = {16'sd16384, 16'sd0};
      6'd35: term_coefficient = {16'sd0, -16'sd16384};
      6'd36: term_coefficient = {16'sd0, -16'sd16384};
      6'd38: term_coefficient = {-16'sd16384, 16'sd0};
      6'd39: term_coefficient = {16'sd0, -16'sd16384};
      6'd42: term_coefficient = {16'sd15582, 16'sd5063};
      6'd43: term_coefficient = {16'sd9630, -16'sd13255};
      6'd44: term_coefficient = {16'sd9630, -16'sd13255};
      6'd45: term_coefficient = {-16'sd15582, 16'sd5063};
      6'd46: term_coefficient = {-16'sd9630, -16'sd13255};
      6'd47: term_coefficient = {16'sd15582, 16'sd5063};
      6'd50: term_coefficient = {16'sd14189, 16'sd8192};
      6'd51: term_coefficient = {16'sd14189, -16'sd8192};
      6'd52: term_coefficient = {16'sd14189, -16'sd8192};
      6'd53: term_coefficient = {-16'sd14189, -16'sd8192};
      6'd54: term_coefficient = {16'sd0, -16'sd16384};
      default: term_coefficient = {16'sd0, 16'sd16384};
    endcase
  endfunction

  function automatic logic [3:0] first_order(input logic [3:0] slot);
    case (slot)
      4'd0:    first_order = 4'd0;
      4'd1:    first_order = 4'd4;
      4'd2:    first_order = 4'd8;
      4'd3:    first_order = 4'd3;
      4'd4:    first_order = 4'd7;
      4'd5:    first_order = 4'd11;
      4'd6:    first_order = 4'd6;
      4'd7:    first_order = 4'd10;
      4'd8:    first_order = 4'd2;
      4'd9:    first_order = 4'd9;
      4'd10:   first_order = 4'd1;
      default: first_order = 4'd5;
    endcase
  endfunction

  function automatic logic [3:0] output_point(input logic [3:0] slot);
    case (slot)
      4'd0:    output_point = 4'd0;
      4'd1:    output_point = 4'd9;
      4'd2:    output_point = 4'd6;
      4'd3:    output_point = 4'd3;
      4'd4:    output_point = 4'd4;
      4'd5:    output_point = 4'd1;
      4'd6:    output_point = 4'd10;
      4'd7:    output_point = 4'd7;
      4'd8:    output_point = 4'd8;
      4'd9:    output_point = 4'd5;
      4'd10:   output_point = 4'd2;
      default: output_point = 4'd11;
    endcase
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [14:0] mask);
    leading_zeros = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (mask[bit_index]) begin
        leading_zeros = 4'(14 - bit_index);
      end
    end
  endfunction

  function automatic logic [14:0] magnitude(input logic [15:0] value);
    magnitude = value[14:0] ^ {15{value[15]}};
  endfunction

  // ---------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDFT_IDLE,
    IDFT_FIRST,
    IDFT_WAIT,
    IDFT_SECOND
  } idft_state_t;

  idft_state_t state;
  logic [35:0] record;
  logic [2:0]  size;
  logic        erased;
  logic [5:0]  twiddle_step;
  logic [1:0]  pairs;
  logic [3:0]  period;

  logic [2:0]  group;
  logic [1:0]  phase;
  logic [3:0]  slot;
  logic [2:0]  lead_group;
  logic [1:0]  lead_phase;
  logic [3:0]  lead_slot;
  logic        lead_live;
  logic        first_last;

  logic signed [15:0] file_i [2][12];
  logic signed [15:0] file_q [2][12];

  logic [2:0]         read_valid;
  logic [2:0]         read_user;
  logic [1:0]         read_b [3];
  logic [1:0]         read_a [3];
  logic [3:0]         read_entry [3];
  logic [2:0]         read_second;
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;

  logic signed [15:0] v0_i;
  logic signed [15:0] v0_q;
  logic signed [15:0] v1_i;
  logic signed [15:0] v1_q;
  logic               three_valid1;
  logic               three_user1;
  logic [1:0]         three_b1;
  logic signed [16:0] s1_i;
  logic signed [16:0] s1_q;
  logic signed [16:0] d1_i;
  logic signed [16:0] d1_q;
  logic signed [15:0] w1_i;
  logic signed [15:0] w1_q;
  logic               three_valid2;
  logic               three_user2;
  logic [1:0]         three_b2;
  logic signed [16:0] s2_i;
  logic signed [16:0] s2_q;
  logic signed [15:0] w2_i;
  logic signed [15:0] w2_q;
  logic signed [32:0] root_i;
  logic signed [32:0] root_q;
  logic signed [32:0] part_i [3];
  logic signed [32:0] part_q [3];
  logic               three_valid3;
  logic               three_user3;
  logic [1:0]         three_b3;
  logic signed [16:0] s3_i;
  logic signed [16:0] s3_q;
  logic signed [15:0] w3_i;
  logic signed [15:0] w3_q;

  logic               wp0_valid;
  logic               wp0_user;
  logic [1:0]         wp0_ka;
  logic [1:0]         wp0_kb;
  logic [1:0]         wp0_quadrant;
  logic [7:0]         wp0_step;
  logic [7:0]         wp0_addr;
  logic               wp1_valid;
  logic               wp1_user;
  logic [7:0]         wp1_addr;
  logic               wp2_valid;
  logic               wp2_user;
  logic [7:0]         wp2_addr;
  logic [14:0]        mask [2];
  logic               write_user;
  logic [3:0]         exponent [2];

  logic signed [15:0] mult_x [4];
  logic signed [15:0] mult_c;
  logic signed [15:0] mult_s;
  logic signed [31:0] product [4];

  logic [4:0]         second_group;
  logic [3:0]         second_slot;
  logic               op_active;
  logic               op_second_term;
  logic [2:0]         op_k;
  logic               op_pair;
  logic               mp_valid;
  logic               mp_first;
  logic               pp_valid;
  logic               pp_first;
  logic signed [16:0] base_i;
  logic signed [16:0] base_q;
  logic signed [33:0] acc [4];
  logic [2:0]         op_info_k [4];
  logic [3:0]         op_info_point [4];
  logic [3:0]         op_info_valid;
  logic [3:0]         op_info_pair;
  logic [3:0]         op_info_user;
  logic               hold_due [2];
  logic [31:0]        hold_data;
  logic [6:0]         hold_index;
  logic               hold_user;
  logic [7:0]         emitted;
  logic [7:0]         total_points;

  // ---------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------

  assign job_ready  = (state == IDFT_IDLE);
  assign sym_record = record;

  always_comb begin
    case (size)
      3'd2:    twiddle_step = 6'd30;
      3'd3:    twiddle_step = 6'd20;
      3'd4:    twiddle_step = 6'd15;
      3'd5:    twiddle_step = 6'd12;
      3'd6:    twiddle_step = 6'd10;
      default: twiddle_step = 6'd0;
    endcase
    pairs  = 2'((size - 3'd1) >> 1);
    period = (size >= 3'd3) ? {size, 1'b0} : 4'd6;
  end

  assign total_points = {size, 5'd0} - {2'd0, size, 3'd0};
  assign first_last   = (group == size - 3'd1) && (phase == 2'd3) && (slot == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDFT_IDLE;
      sym_valid    <= 1'b0;
      job_done     <= 1'b0;
      size         <= 3'd1;
      erased       <= 1'b0;
      group        <= 3'd0;
      phase        <= 2'd0;
      slot         <= 4'd0;
      lead_group   <= 3'd0;
      lead_phase   <= 2'd0;
      lead_slot    <= 4'd0;
      lead_live    <= 1'b0;
      second_group <= 5'd0;
      second_slot  <= 4'd0;
    end else begin
      job_done <= 1'b0;
      if (sym_valid && sym_ready) begin
        sym_valid <= 1'b0;
      end

      // Schedule counters
      if (state == IDFT_FIRST) begin
        if (slot == 4'd11) begin
          slot  <= 4'd0;
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            group <= group + 3'd1;
          end
        end else begin
          slot <= slot + 4'd1;
        end
        if (lead_slot == 4'd11) begin
          lead_slot  <= 4'd0;
          lead_phase <= lead_phase + 2'd1;
          if (lead_phase == 2'd3) begin
            lead_group <= lead_group + 3'd1;
            if (lead_group == size - 3'd1) begin
              lead_live <= 1'b0;
            end
          end
        end else begin
          lead_slot <= lead_slot + 4'd1;
        end
      end

      if (state == IDFT_SECOND) begin
        if (second_slot == period - 4'd1) begin
          second_slot  <= 4'd0;
          second_group <= second_group + 5'd1;
        end else begin
          second_slot <= second_slot + 4'd1;
        end
      end

      // States
      case (state)
        IDFT_IDLE: begin
          if (job_valid) begin
            state      <= job_record[35] ? IDFT_WAIT : IDFT_FIRST;
            sym_valid  <= 1'b1;
            size       <= job_record[17:15];
            erased     <= job_record[35];
            group      <= 3'd0;
            phase      <= 2'd0;
            slot       <= 4'd0;
            lead_group <= 3'd0;
            lead_phase <= 2'd0;
            lead_slot  <= 4'd3;
            lead_live  <= 1'b1;
          end
        end
        IDFT_FIRST: begin
          if (first_last) begin
            state <= IDFT_WAIT;
          end
        end
        IDFT_WAIT: begin
          if (pt_ready && !sym_valid && !buf_write) begin
            state        <= IDFT_SECOND;
            second_group <= 5'd0;
            second_slot  <= 4'd0;
          end
        end
        default: begin
          if (pt_valid && pt_last) begin
            state    <= IDFT_IDLE;
            job_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDFT_IDLE && job_valid) begin
      record <= job_record;
    end
  end

  // ---------------------------------------------------------------------
  // Buffer port
  // ---------------------------------------------------------------------

  logic        read_now;
  logic        read_user_now;
  logic [7:0]  read_addr_now;
  logic [3:0]  read_entry_now;
  logic        second_read;
  logic [3:0]  second_point;

  assign second_read  = (state == IDFT_SECOND) && (second_group < 5'd24) &&
                        (second_slot < {1'b0, size}) && !erased;
  assign second_point = (second_group >= 5'd12) ? 4'(second_group - 5'd12)
                                                : second_group[3:0];

  always_comb begin
    read_now       = 1'b0;
    read_user_now  = 1'b0;
    read_addr_now  = 8'd0;
    read_entry_now = 4'd0;
    if (state == IDFT_FIRST && !phase[1]) begin
      read_now      = 1'b1;
      read_user_now = phase[0];
      read_addr_now = (phase[0] ? 8'd72 : 8'd0) + 8'({5'd0, size} * {4'd0, first_order(slot)}) + {5'd0, group};
    end else if (second_read) begin
      read_now       = 1'b1;
      read_user_now  = (second_group >= 5'd12);
      read_addr_now  = (read_user_now ? 8'd72 : 8'd0) + 8'({5'd0, size} * {4'd0, second_point}) +
                       {4'd0, second_slot};
      read_entry_now = second_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_enable <= 1'b0;
      buf_write  <= 1'b0;
    end else begin
      buf_enable <= read_now | wp2_valid;
      buf_write  <= wp2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wp2_valid) begin
      buf_addr  <= wp2_addr;
      buf_wdata <= {16'(((product[2] + product[3]) + 32'sd8192) >>> 14),
                    16'(((product[0] - product[1]) + 32'sd8192) >>> 14)};
    end else if (read_now) begin
      buf_addr <= read_addr_now;
    end
  end

  // Read tags, three cycles to the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    read_user   <= {read_user[1:0], read_user_now};
    read_second <= {read_second[1:0], (state == IDFT_SECOND)};
    read_b[0]   <= 2'(slot / 4'd3);
    read_a[0]   <= 2'(slot % 4'd3);
    read_entry[0] <= {second_group[0], 3'd0} + read_entry_now;
    for (int stage = 1; stage < 3; stage++) begin
      read_b[stage]     <= read_b[stage-1];
      read_a[stage]     <= read_a[stage-1];
      read_entry[stage] <= read_entry[stage-1];
    end
  end

  assign data_i = buf_rdata[15:0];
  assign data_q = buf_rdata[31:16];

  // ---------------------------------------------------------------------
  // First stage: 3-point DFTs into the register file
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_valid1 <= 1'b0;
      three_valid2 <= 1'b0;
      three_valid3 <= 1'b0;
    end else begin
      three_valid1 <= read_valid[2] & ~read_second[2] & (read_a[2] == 2'd2);
      three_valid2 <= three_valid1;
      three_valid3 <= three_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2] && !read_second[2]) begin
      if (read_a[2] == 2'd0) begin
        v0_i <= data_i;
        v0_q <= data_q;
      end
      if (read_a[2] == 2'd1) begin
        v1_i <= data_i;
        v1_q <= data_q;
      end
    end
    three_user1 <= read_user[2];
    three_b1    <= read_b[2];
    s1_i        <= 17'(v1_i) + 17'(data_i);
    s1_q        <= 17'(v1_q) + 17'(data_q);
    d1_i        <= 17'(v1_i) - 17'(data_i);
    d1_q        <= 17'(v1_q) - 17'(data_q);
    w1_i        <= v0_i;
    w1_q        <= v0_q;

    three_user2 <= three_user1;
    three_b2    <= three_b1;
    s2_i        <= s1_i;
    s2_q        <= s1_q;
    w2_i        <= w1_i;
    w2_q        <= w1_q;
    // 28378 = 2^15 - 2^12 - 2^8 - 2^5 - 2^2 - 2^1, summed over two cycles
    part_i[0]   <= (33'(d1_i) <<< 15) - (33'(d1_i) <<< 12);
    part_i[1]   <= (33'(d1_i) <<< 8) + (33'(d1_i) <<< 5);
    part_i[2]   <= (33'(d1_i) <<< 2) + (33'(d1_i) <<< 1);
    part_q[0]   <= (33'(d1_q) <<< 15) - (33'(d1_q) <<< 12);
    part_q[1]   <= (33'(d1_q) <<< 8) + (33'(d1_q) <<< 5);
    part_q[2]   <= (33'(d1_q) <<< 2) + (33'(d1_q) <<< 1);

    three_user3 <= three_user2;
    three_b3    <= three_b2;
    s3_i        <= s2_i;
    s3_q        <= s2_q;
    w3_i        <= w2_i;
    w3_q        <= w2_q;
    root_i      <= part_i[0] - part_i[1] - part_i[2];
    root_q      <= part_q[0] - part_q[1] - part_q[2];
  end

  logic signed [18:0] p_i;
  logic signed [18:0] p_q;
  logic signed [19:0] c_i;
  logic signed [19:0] c_q;
  logic signed [19:0] u0_i;
  logic signed [19:0] u0_q;
  logic signed [19:0] u1_i;
  logic signed [19:0] u1_q;
  logic signed [19:0] u2_i;
  logic signed [19:0] u2_q;

  always_comb begin
    p_i  = 19'((root_i + 33'sd8192) >>> 14);
    p_q  = 19'((root_q + 33'sd8192) >>> 14);
    c_i  = 20'(w3_i) * 20'sd2 - 20'(s3_i);
    c_q  = 20'(w3_q) * 20'sd2 - 20'(s3_q);
    u0_i = 20'(w3_i) * 20'sd2 + 20'(s3_i) * 20'sd2;
    u0_q = 20'(w3_q) * 20'sd2 + 20'(s3_q) * 20'sd2;
    u1_i = c_i - 20'(p_q);
    u1_q = c_q + 20'(p_i);
    u2_i = c_i + 20'(p_q);
    u2_q = c_q - 20'(p_i);
  end

  // Register file: 3-point outputs in the first stage, m-point inputs in
  // the second, one half for each user or group parity.
  always_ff @(posedge clk) begin
    if (three_valid3) begin
      file_i[three_user3][{2'd0, three_b3}]       <= 16'((u0_i + 20'sd4) >>> 3);
      file_q[three_user3][{2'd0, three_b3}]       <= 16'((u0_q + 20'sd4) >>> 3);
      file_i[three_user3][4'd4 + {2'd0, three_b3}] <= 16'((u1_i + 20'sd4) >>> 3);
      file_q[three_user3][4'd4 + {2'd0, three_b3}] <= 16'((u1_q + 20'sd4) >>> 3);
      file_i[three_user3][4'd8 + {2'd0, three_b3}] <= 16'((u2_i + 20'sd4) >>> 3);
      file_q[three_user3][4'd8 + {2'd0, three_b3}] <= 16'((u2_q + 20'sd4) >>> 3);
    end
    if (read_valid[2] && read_second[2]) begin
      file_i[read_entry[2][3]][{1'b0, read_entry[2][2:0]}] <=
        16'(16'(data_i <<< exponent[read_user[2]]) >>> 1);
      file_q[read_entry[2][3]][{1'b0, read_entry[2][2:0]}] <=
        16'(16'(data_q <<< exponent[read_user[2]]) >>> 1);
    end
  end

  // ---------------------------------------------------------------------
  // First stage: 4-point DFTs and twiddles
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp0_valid <= 1'b0;
      wp1_valid <= 1'b0;
      wp2_valid <= 1'b0;
    end else begin
      wp0_valid <= (state == IDFT_FIRST) & lead_live & lead_phase[1];
      wp1_valid <= wp0_valid;
      wp2_valid <= wp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] point;
    logic [9:0] angle_next;
    point     = output_point(lead_slot);
    wp0_user  <= lead_phase[0];
    wp0_ka    <= lead_slot[3:2];
    wp0_kb    <= lead_slot[1:0];
    angle_next = 10'({6'd0, point} * {4'd0, twiddle_step} * {7'd0, lead_group});
    if (angle_next >= 10'd540) begin
      wp0_quadrant <= 2'd3;
      wp0_step     <= 8'(angle_next - 10'd540);
    end else if (angle_next >= 10'd360) begin
      wp0_quadrant <= 2'd2;
      wp0_step     <= 8'(angle_next - 10'd360);
    end else if (angle_next >= 10'd180) begin
      wp0_quadrant <= 2'd1;
      wp0_step     <= 8'(angle_next - 10'd180);
    end else begin
      wp0_quadrant <= 2'd0;
      wp0_step     <= 8'(angle_next);
    end
    wp0_addr  <= (lead_phase[0] ? 8'd72 : 8'd0) + 8'({5'd0, size} * {4'd0, point}) + {5'd0, lead_group};
    wp1_user  <= wp0_user;
    wp1_addr  <= wp0_addr;
    wp2_user  <= wp1_user;
    wp2_addr  <= wp1_addr;
  end

  logic signed [15:0] t_i [4];
  logic signed [15:0] t_q [4];
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  always_comb begin
    logic signed [16:0] e0_i;
    logic signed [16:0] e0_q;
    logic signed [16:0] e1_i;
    logic signed [16:0] e1_q;
    logic signed [16:0] f0_i;
    logic signed [16:0] f0_q;
    logic signed [16:0] f1_i;
    logic signed [16:0] f1_q;
    for (int b = 0; b < 4; b++) begin
      t_i[b] = file_i[wp0_user][{wp0_ka, 2'(b)}];
      t_q[b] = file_q[wp0_user][{wp0_ka, 2'(b)}];
    end
    e0_i = 17'(t_i[0]) + 17'(t_i[2]);
    e0_q = 17'(t_q[0]) + 17'(t_q[2]);
    e1_i = 17'(t_i[0]) - 17'(t_i[2]);
    e1_q = 17'(t_q[0]) - 17'(t_q[2]);
    f0_i = 17'(t_i[1]) + 17'(t_i[3]);
    f0_q = 17'(t_q[1]) + 17'(t_q[3]);
    f1_i = 17'(t_i[1]) - 17'(t_i[3]);
    f1_q = 17'(t_q[1]) - 17'(t_q[3]);
    case (wp0_kb)
      2'd0: begin
        z_i = 18'(e0_i) + 18'(f0_i);
        z_q = 18'(e0_q) + 18'(f0_q);
      end
      2'd1: begin
        z_i = 18'(e1_i) - 18'(f1_q);
        z_q = 18'(e1_q) + 18'(f1_i);
      end
      2'd2: begin
        z_i = 18'(e0_i) - 18'(f0_i);
        z_q = 18'(e0_q) - 18'(f0_q);
      end
      default: begin
        z_i = 18'(e1_i) + 18'(f1_q);
        z_q = 18'(e1_q) - 18'(f1_i);
      end
    endcase
  end

  // Magnitude mask of the stage output, one per user, taken from the
  // registered write word to keep it off the multiplier path
  always_ff @(posedge clk) begin
    write_user <= wp2_user;
    if (state == IDFT_IDLE) begin
      mask[0] <= 15'd0;
      mask[1] <= 15'd0;
    end else if (buf_enable && buf_write) begin
      mask[write_user] <= mask[write_user] | magnitude(buf_wdata[15:0]) |
                          magnitude(buf_wdata[31:16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent[0] <= 4'd0;
      exponent[1] <= 4'd0;
    end else if (state == IDFT_WAIT && pt_ready && !sym_valid && !buf_write) begin
      exponent[0] <= erased ? 4'd0 : leading_zeros(mask[0]);
      exponent[1] <= erased ? 4'd0 : leading_zeros(mask[1]);
    end
  end

  // ---------------------------------------------------------------------
  // Second stage: operation slots
  // ---------------------------------------------------------------------

  always_comb begin
    logic [3:0] offset;
    op_active      = 1'b0;
    op_second_term = 1'b0;
    op_k           = 3'd0;
    op_pair        = 1'b0;
    offset         = second_slot - 4'd2;
    if (state == IDFT_SECOND && second_group != 5'd0 && second_group <= 5'd24) begin
      if (second_slot < 4'd2) begin
        op_active      = 1'b1;
        op_second_term = second_slot[0];
      end else if (second_slot < 4'd2 + {pairs, 2'd0}) begin
        op_active      = ~offset[1];
        op_second_term = offset[0];
        op_k           = {1'b0, offset[3:2]} + 3'd1;
        op_pair        = 1'b1;
      end else if (!size[0] && second_slot < 4'd4 + {pairs, 2'd0}) begin
        op_active      = 1'b1;
        op_second_term = second_slot[0];
        op_k           = size >> 1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------

  logic [1:0]         quadrant;
  logic [7:0]         step;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [15:0] coef_c;
  logic signed [15:0] coef_s;
  logic [2:0]         term;
  logic [2:0]         partner;
  logic signed [15:0] za_i;
  logic signed [15:0] za_q;
  logic signed [15:0] zb_i;
  logic signed [15:0] zb_q;
  logic               op_bank;

  assign op_bank = ~second_group[0];
  assign term    = op_second_term ? 3'd2 : 3'd1;
  assign partner = size - term;

  always_comb begin
    quadrant = wp0_quadrant;
    step     = wp0_step;
    sine   = {1'b0, quarter_sine(step)};
    cosine = {1'b0, quarter_sine(8'd180 - step)};
    case (quadrant)
      2'd0: begin
        coef_c = cosine;
        coef_s = sine;
      end
      2'd1: begin
        coef_c = -sine;
        coef_s = cosine;
      end
      2'd2: begin
        coef_c = -cosine;
        coef_s = -sine;
      end
      default: begin
        coef_c = sine;
        coef_s = -cosine;
      end
    endcase
    za_i = file_i[op_bank][{1'b0, term}];
    za_q = file_q[op_bank][{1'b0, term}];
    zb_i = file_i[op_bank][{1'b0, partner}];
    zb_q = file_q[op_bank][{1'b0, partner}];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mp_valid <= 1'b0;
      pp_valid <= 1'b0;
    end else begin
      mp_valid <= op_active;
      pp_valid <= mp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDFT_SECOND) begin
      if (op_active && {1'b0, term} <= {2'd0, pairs} && !erased) begin
        mult_x[0] <= za_i + zb_i;
        mult_x[1] <= za_q - zb_q;
        mult_x[2] <= za_i - zb_i;
        mult_x[3] <= za_q + zb_q;
      end else begin
        mult_x[0] <= 16'sd0;
        mult_x[1] <= 16'sd0;
        mult_x[2] <= 16'sd0;
        mult_x[3] <= 16'sd0;
      end
    end else begin
      mult_x[0] <= 16'(((z_i + 18'sd4) >>> 3));
      mult_x[1] <= 16'(((z_q + 18'sd4) >>> 3));
      mult_x[2] <= 16'(((z_i + 18'sd4) >>> 3));
      mult_x[3] <= 16'(((z_q + 18'sd4) >>> 3));
    end
    if (state == IDFT_SECOND) begin
      {mult_s, mult_c} <= term_coefficient({size, op_k[1:0], op_second_term});
    end else begin
      mult_c <= coef_c;
      mult_s <= coef_s;
    end
    mp_first <= ~op_second_term;
    pp_first <= mp_first;
    product[0] <= mult_x[0] * mult_c;
    product[1] <= mult_x[1] * mult_s;
    product[2] <= mult_x[2] * mult_s;
    product[3] <= mult_x[3] * mult_c;
  end

  // ---------------------------------------------------------------------
  // Second stage: sums and outputs
  // ---------------------------------------------------------------------

  // The base term is formed in the op's second cycle and joins the sums
  // with the first products. The rounding constant of the outputs rides on
  // the sums that hold the base, since every output adds one of them.
  always_ff @(posedge clk) begin
    logic signed [16:0] half_i;
    logic signed [16:0] half_q;
    half_i = 17'(file_i[op_bank][{1'b0, size >> 1}]);
    half_q = 17'(file_q[op_bank][{1'b0, size >> 1}]);
    if (op_active && op_second_term) begin
      if (erased) begin
        base_i <= 17'sd0;
        base_q <= 17'sd0;
      end else if (size[0]) begin
        base_i <= 17'(file_i[op_bank][0]);
        base_q <= 17'(file_q[op_bank][0]);
      end else if (op_k[0]) begin
        base_i <= 17'(file_i[op_bank][0]) - half_i;
        base_q <= 17'(file_q[op_bank][0]) - half_q;
      end else begin
        base_i <= 17'(file_i[op_bank][0]) + half_i;
        base_q <= 17'(file_q[op_bank][0]) + half_q;
      end
    end
    if (pp_valid) begin
      if (pp_first) begin
        acc[0] <= 34'(product[0]) + (34'(base_i) <<< 14) + 34'sd32768;
        acc[1] <= 34'(product[1]);
        acc[2] <= 34'(product[2]);
        acc[3] <= 34'(product[3]) + (34'(base_q) <<< 14) + 34'sd32768;
      end else begin
        for (int index = 0; index < 4; index++) begin
          acc[index] <= acc[index] + 34'(product[index]);
        end
      end
    end
  end

  // Op data travels beside the pipeline to the output stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_info_valid <= 4'd0;
    end else begin
      op_info_valid <= {op_info_valid[2:0], op_active & ~op_second_term};
    end
  end

  always_ff @(posedge clk) begin
    op_info_k[0]     <= op_k;
    op_info_point[0] <= (second_group > 5'd12) ? 4'(second_group - 5'd13)
                                               : 4'(second_group - 5'd1);
    op_info_pair[0]  <= op_pair;
    op_info_user[0]  <= (second_group > 5'd12);
    for (int stage = 1; stage < 4; stage++) begin
      op_info_k[stage]     <= op_info_k[stage-1];
      op_info_point[stage] <= op_info_point[stage-1];
      op_info_pair[stage]  <= op_info_pair[stage-1];
      op_info_user[stage]  <= op_info_user[stage-1];
    end
  end

  function automatic logic [15:0] finish(input logic signed [33:0] sum);
    logic signed [33:0] rounded;
    rounded = sum >>> 16;
    if (rounded > 34'sd32767) begin
      finish = 16'h7FFF;
    end else if (rounded < -34'sd32768) begin
      finish = 16'h8000;
    end else begin
      finish = rounded[15:0];
    end
  endfunction

  logic out_now;
  assign out_now = op_info_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid    <= 1'b0;
      hold_due[0] <= 1'b0;
      hold_due[1] <= 1'b0;
      emitted     <= 8'd0;
    end else begin
      hold_due[0] <= out_now & op_info_pair[3];
      hold_due[1] <= hold_due[0];
      pt_valid    <= out_now | hold_due[1];
      if (state != IDFT_SECOND) begin
        emitted <= 8'd0;
      end else if (out_now || hold_due[1]) begin
        emitted <= emitted + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_now) begin
      pt_data  <= {finish(acc[3] + acc[2]), finish(acc[0] - acc[1])};
      pt_index <= {3'd0, op_info_point[3]} + 7'({4'd0, op_info_k[3]} * 7'd12);
      pt_user  <= op_info_user[3];
      pt_exp   <= exponent[op_info_user[3]];
      hold_data  <= {finish(acc[3] - acc[2]), finish(acc[0] + acc[1])};
      hold_index <= {3'd0, op_info_point[3]} + 7'({4'd0, size - op_info_k[3]} * 7'd12);
      hold_user  <= op_info_user[3];
    end else if (hold_due[1]) begin
      pt_data  <= hold_data;
      pt_index <= hold_index;
      pt_user  <= hold_user;
      pt_exp   <= exponent[hold_user];
    end
    pt_last <= (out_now || hold_due[1]) && (emitted == total_points - 8'd1);
  end

endmodule
