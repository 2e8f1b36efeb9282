// ---------------------------------------------------------------------
// cap_idft.sv
// Mixed-radix inverse DFT with block floating point
// ---------------------------------------------------------------------

module cap_idft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // Input point n1 of first-stage read slot 3b + a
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

  // Output point k1 of first-stage output 4ka + kb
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

  // Second-stage read order, the point n2 of read i
  function automatic logic [2:0] load_point(input logic [2:0] size, input logic [2:0] read);
    logic [2:0] half;
    half = size >> 1;
    if (read == 3'd0) begin
      load_point = 3'd0;
    end else if (!size[0] && read == 3'd1) begin
      load_point = half;
    end else if (read[0] == size[0]) begin
      load_point = {1'b0, read[2:1]} + {2'd0, size[0]};
    end else begin
      load_point = size - {1'b0, read[2:1]};
    end
  endfunction

  // Second-stage term sequence by size and position in the period, as
  // {marker, term, sine, start, last, pair, n[1:0], k[1:0]}. Cosine and
  // sine terms alternate, a start opens each of the two sums, and the
  // marker sends the precomputed point k2 = 0. Term n = 0 has a zero
  // coefficient. Sizes 5 and 6 share two pairs, sizes 3 and 4 share one,
  // and sizes 4 and 6 end with their middle output.
  function automatic logic [9:0] term_sequence(input logic [2:0] size, input logic [3:0] position);
    logic [9:0] two_pairs;
    logic [9:0] one_pair;
    logic [9:0] with_middle;
    case (position)
      4'd0:    two_pairs = 10'b0101000101;
      4'd1:    two_pairs = 10'b1111000101;
      4'd2:    two_pairs = 10'b0100001001;
      4'd3:    two_pairs = 10'b0110111001;
      4'd4:    two_pairs = 10'b0101000110;
      4'd5:    two_pairs = 10'b0111000110;
      4'd6:    two_pairs = 10'b0100001010;
      4'd7:    two_pairs = 10'b0110111010;
      default: two_pairs = 10'd0;
    endcase
    case (position)
      4'd0:    one_pair = 10'b1000000000;
      4'd1:    one_pair = 10'b0101000101;
      4'd2:    one_pair = 10'b0111110101;
      4'd5:    one_pair = 10'b0101000110;
      4'd6:    one_pair = 10'b0111100110;
      default: one_pair = 10'd0;
    endcase
    case (position)
      4'd8:    with_middle = 10'b0101000111;
      4'd9:    with_middle = 10'b0111000111;
      4'd10:   with_middle = 10'b0100001011;
      4'd11:   with_middle = 10'b0110101011;
      default: with_middle = two_pairs;
    endcase
    case (size)
      3'd1:    term_sequence = (position == 4'd0) ? 10'b1000000000 : 10'd0;
      3'd2:    term_sequence = (position == 4'd0) ? 10'b1000000000 :
                               (position == 4'd1) ? 10'b0101000001 :
                               (position == 4'd2) ? 10'b0111100001 : 10'd0;
      3'd3:    term_sequence = (position < 4'd3) ? one_pair : 10'd0;
      3'd4:    term_sequence = one_pair;
      3'd5:    term_sequence = two_pairs;
      default: term_sequence = with_middle;
    endcase
  endfunction

  // Angle of term n of output k, ((n k) mod m) (720 / m)
  function automatic logic [9:0] term_angle(input logic [2:0] size, input logic [1:0] n,
                                            input logic [1:0] k);
    case ({size, n, k})
      7'b011_01_01: term_angle = 10'd240;
      7'b100_01_01: term_angle = 10'd180;
      7'b100_01_10: term_angle = 10'd360;
      7'b101_01_01: term_angle = 10'd144;
      7'b101_10_01: term_angle = 10'd288;
      7'b101_01_10: term_angle = 10'd288;
      7'b101_10_10: term_angle = 10'd576;
      7'b110_01_01: term_angle = 10'd120;
      7'b110_10_01: term_angle = 10'd240;
      7'b110_01_10: term_angle = 10'd240;
      7'b110_10_10: term_angle = 10'd480;
      7'b110_01_11: term_angle = 10'd360;
      default:      term_angle = 10'd0;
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

  function automatic logic [15:0] saturate(input logic signed [32:0] sum);
    logic signed [16:0] rounded;
    rounded = 17'(sum >>> 16);
    if (rounded > 17'sd32767) begin
      saturate = 16'h7FFF;
    end else if (rounded < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = rounded[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------

  logic        busy;
  logic [35:0] record;
  logic [2:0]  size;
  logic        erased;
  logic        first_run;
  logic        second_run;
  logic [8:0]  tick;
  logic [8:0]  gate_tick;
  logic [8:0]  end_tick;
  logic        second_go;
  logic [5:0]  twiddle_step;
  logic [3:0]  period;
  logic [3:0]  lead;
  logic [3:0]  job_count;
  logic [7:0]  emitted;
  logic [7:0]  total_points;
  logic        job_load;
  logic        job_clk;
  logic        tick_load;
  logic        tick_clk;

  // Per-size schedule: the second stage starts its loads on an odd tick
  // once the last first-stage job has freed the arithmetic, and its
  // terms follow the loads after a fixed delay.
  always_comb begin
    case (size)
      3'd1: begin
        twiddle_step = 6'd0;
        gate_tick    = 9'd44;
        lead         = 4'd0;
      end
      3'd2: begin
        twiddle_step = 6'd30;
        gate_tick    = 9'd102;
        lead         = 4'd5;
      end
      3'd3: begin
        twiddle_step = 6'd20;
        gate_tick    = 9'd150;
        lead         = 4'd5;
      end
      3'd4: begin
        twiddle_step = 6'd15;
        gate_tick    = 9'd196;
        lead         = 4'd7;
      end
      3'd5: begin
        twiddle_step = 6'd12;
        gate_tick    = 9'd244;
        lead         = 4'd8;
      end
      default: begin
        twiddle_step = 6'd10;
        gate_tick    = 9'd290;
        lead         = 4'd10;
      end
    endcase
    period = (size >= 3'd3) ? {size, 1'b0} : 4'd6;
  end

  assign end_tick     = {size, 5'd0} + {1'b0, size, 4'd0} + 9'd17;
  assign job_count    = {size, 1'b0};
  assign total_points = {size, 5'd0} - {2'd0, size, 3'd0};
  assign job_ready    = ~busy;
  assign job_load     = !busy && job_valid;
  assign tick_load    = first_run || job_load;
  assign sym_record   = record;
  assign second_go    = busy && !second_run && pt_ready && !sym_valid &&
                        (erased || !first_run || (tick >= gate_tick && !tick[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      sym_valid  <= 1'b0;
      job_done   <= 1'b0;
      first_run  <= 1'b0;
      second_run <= 1'b0;
    end else begin
      job_done <= 1'b0;
      if (sym_valid && sym_ready) begin
        sym_valid <= 1'b0;
      end
      if (first_run && tick == end_tick) begin
        first_run <= 1'b0;
      end
      if (second_go) begin
        second_run <= 1'b1;
      end
      if (job_load) begin
        busy       <= 1'b1;
        sym_valid  <= 1'b1;
        first_run  <= ~job_record[35];
        second_run <= 1'b0;
      end
      if (pt_valid && pt_last) begin
        busy       <= 1'b0;
        second_run <= 1'b0;
        job_done   <= 1'b1;
      end
    end
  end

  cap_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_load),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 9'd0;
    end else if (job_load) begin
      tick <= 9'd1;
    end else begin
      tick <= tick + 9'd1;
    end
  end

  // Job fields
  cap_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      size   <= 3'd1;
      erased <= 1'b0;
    end else begin
      size   <= job_record[17:15];
      erased <= job_record[35];
    end
  end

  always_ff @(posedge job_clk) begin
    record <= job_record;
  end

  // ---------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------

  // Working file: twelve words shared by both stages
  logic [11:0][31:0] file;
  logic [3:0]        slot_map [12];
  logic [3:0]        map_first;
  logic [3:0]        map_inner [1:10];
  logic [3:0]        map_last;
  logic              map_load;
  logic              map_clk;
  logic              file_write;
  logic [3:0]        file_slot;
  logic [31:0]       file_data;

  // First-stage reads
  logic        read_on;
  logic [3:0]  read_job;
  logic [3:0]  read_slot;

  // Second-stage loads
  logic        load_on;
  logic [4:0]  load_group;
  logic [3:0]  load_position;

  // Read tags, three cycles to the data
  logic [2:0]  tag_valid;
  logic [2:0]  tag_second;
  logic [1:0]  tag_a [3];
  logic [1:0]  tag_b [3];
  logic [2:0]  tag_read [3];
  logic [2:0]  tag_half;
  logic [1:0]  tag_user;
  logic [3:0]  tag_shift;

  // Three-point DFT
  logic signed [15:0] v0_i;
  logic signed [15:0] v0_q;
  logic signed [15:0] v1_i;
  logic signed [15:0] v1_q;
  logic signed [18:0] c_i;
  logic signed [18:0] c_q;
  logic signed [16:0] d_i;
  logic signed [16:0] d_q;
  logic signed [17:0] p_i;
  logic [31:0]        pending_word;
  logic [3:0]         three_valid;
  logic [1:0]         three_b [4];

  // Four-point DFT
  logic               consume_run;
  logic [3:0]         consume_job;
  logic [4:0]         consume_position;
  logic [5:0]         job_twiddle;
  logic [9:0]         rotate_angle;
  logic signed [16:0] e0_i;
  logic signed [16:0] e0_q;
  logic signed [16:0] e1_i;
  logic signed [16:0] e1_q;

  // Term issue
  logic               op_run;
  logic [4:0]         op_group;
  logic [3:0]         op_position;
  logic [8:0]         second_tick;

  // Second-stage loader
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic signed [15:0] pair_i;
  logic signed [15:0] pair_q;
  logic signed [15:0] other_i;
  logic signed [15:0] other_q;
  logic               diff_due;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Block exponent
  logic [14:0]        mask [2];
  logic               write_user;
  logic [3:0]         exponent [2];

  // Multiply-accumulate
  logic signed [15:0] mult_i;
  logic signed [15:0] mult_q;
  logic signed [15:0] coef;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [31:0] acc_new_i;
  logic signed [31:0] acc_new_q;
  logic signed [31:0] acc_old_i;
  logic signed [31:0] acc_old_q;

  // Term pipeline by stage
  logic        o_valid;
  logic        o_first;
  logic        o_sine;
  logic        o_start;
  logic        o_last;
  logic        o_pair;
  logic        o_marker;
  logic [1:0]  o_kb;
  logic [7:0]  o_step;
  logic        o_negate;
  logic        o_zero;
  logic [3:0]  o_x_slot;
  logic [3:0]  o_y_slot;
  logic        o_row;
  logic [7:0]  o_address;
  logic        o_user;
  logic [3:0]  o_point;
  logic [2:0]  o_k2;
  logic        m_valid;
  logic        m_first;
  logic        m_sine;
  logic        m_start;
  logic        m_last;
  logic        m_pair;
  logic        m_marker;
  logic [7:0]  m_address;
  logic        m_user;
  logic [3:0]  m_point;
  logic [2:0]  m_k2;
  logic        w_valid;
  logic        w_first;
  logic        w_pair;
  logic        w_marker;
  logic [7:0]  w_address;
  logic        w_user;
  logic [3:0]  w_point;
  logic [2:0]  w_k2;

  // Output
  logic [1:0]         hold_due;
  logic [31:0]        hold_data;
  logic [6:0]         hold_index;
  logic               hold_user;

  // ---------------------------------------------------------------------
  // Working file
  // ---------------------------------------------------------------------

  // A first-stage job writes its p-th three-point output into the word
  // that the previous job's p-th four-point read has freed. The map
  // follows that permutation once per job, after the job's last write.
  // Words 0 and 11 are fixed points of it, so they load only with a job.
  assign map_load = job_load || (consume_run && consume_position == 5'd5);

  always_ff @(posedge job_clk) begin
    map_first <= 4'd0;
    map_last  <= 4'd11;
  end

  cap_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (job_load) begin
      for (int index = 1; index < 11; index++) begin
        map_inner[index] <= 4'(index);
      end
    end else begin
      map_inner[1]  <= slot_map[6];
      map_inner[2]  <= slot_map[3];
      map_inner[3]  <= slot_map[9];
      map_inner[4]  <= slot_map[1];
      map_inner[5]  <= slot_map[7];
      map_inner[6]  <= slot_map[4];
      map_inner[7]  <= slot_map[10];
      map_inner[8]  <= slot_map[2];
      map_inner[9]  <= slot_map[8];
      map_inner[10] <= slot_map[5];
    end
  end

  always_comb begin
    slot_map[0] = map_first;
    for (int index = 1; index < 11; index++) begin
      slot_map[index] = map_inner[index];
    end
    slot_map[11] = map_last;
  end

  cap_gated_words #(.WORDS(12), .WIDTH(32)) u_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (file_write),
    .write_index (file_slot),
    .write_data  (file_data),
    .words       (file)
  );

  // ---------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------

  // Job 0 reads in twelve consecutive cycles from the cycle that takes
  // the job (tick 0), later jobs on odd ticks, and first-stage writes
  // take the even ticks.
  logic        accept_read;
  logic        read_now;
  logic [7:0]  read_address;
  logic [3:0]  read_n1;
  logic [2:0]  load_read;
  logic        load_now;
  logic [3:0]  load_point_k1;
  logic        load_user;

  assign accept_read   = !busy && job_valid && !job_record[35];
  assign read_n1       = first_order(read_slot);
  assign read_now      = accept_read || (read_on && (read_job == 4'd0 || tick[0]));
  assign load_read     = 3'(load_position >> 1);
  assign load_now      = load_on && !load_position[0] && (load_read < size);
  assign load_user     = (load_group >= 5'd12);
  assign load_point_k1 = load_user ? 4'(load_group - 5'd12) : load_group[3:0];

  // Address of point p of a user's buffer half, m p + offset
  logic       address_user;
  logic [3:0] address_point;
  logic [2:0] address_offset;

  always_comb begin
    if (read_now) begin
      address_user   = read_job[0];
      address_point  = read_n1;
      address_offset = read_job[3:1];
    end else begin
      address_user   = load_user;
      address_point  = load_point_k1;
      address_offset = load_point(size, load_read);
    end
    if (accept_read) begin
      read_address = 8'd0;
    end else begin
      read_address = (address_user ? 8'd72 : 8'd0) + 8'({5'd0, size} * {4'd0, address_point}) +
                     {5'd0, address_offset};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on       <= 1'b0;
      read_job      <= 4'd0;
      read_slot     <= 4'd0;
      load_on       <= 1'b0;
      load_group    <= 5'd0;
      load_position <= 4'd0;
    end else begin
      if (!busy && job_valid) begin
        read_on   <= ~job_record[35];
        read_job  <= 4'd0;
        read_slot <= 4'd1;
      end else if (read_now) begin
        if (read_slot == 4'd11) begin
          read_slot <= 4'd0;
          read_job  <= read_job + 4'd1;
          if (read_job == job_count - 4'd1) begin
            read_on <= 1'b0;
          end
        end else begin
          read_slot <= read_slot + 4'd1;
        end
      end

      if (second_go) begin
        load_on       <= 1'b1;
        load_group    <= 5'd0;
        load_position <= 4'd0;
      end else if (load_on) begin
        if (load_position == period - 4'd1) begin
          load_position <= 4'd0;
          load_group    <= load_group + 5'd1;
          if (load_group == 5'd23) begin
            load_on <= 1'b0;
          end
        end else begin
          load_position <= load_position + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_now | load_now};
    end
  end

  always_ff @(posedge clk) begin
    tag_second  <= {tag_second[1:0], load_now & ~read_now};
    tag_a[0]    <= accept_read ? 2'd0 : 2'(read_slot % 4'd3);
    tag_b[0]    <= accept_read ? 2'd0 : 2'(read_slot / 4'd3);
    tag_read[0] <= load_read;
    tag_half    <= {tag_half[1:0], load_group[0]};
    tag_user    <= {tag_user[0], load_user};
    tag_shift   <= exponent[tag_user[1]];
    for (int stage = 1; stage < 3; stage++) begin
      tag_a[stage]    <= tag_a[stage-1];
      tag_b[stage]    <= tag_b[stage-1];
      tag_read[stage] <= tag_read[stage-1];
    end
  end

  // ---------------------------------------------------------------------
  // First stage: three-point DFTs into the working file
  // ---------------------------------------------------------------------

  logic               arrive_first;
  logic               arrive_second;
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [16:0] s_i;
  logic signed [16:0] s_q;
  logic signed [18:0] u0_i;
  logic signed [18:0] u0_q;
  logic signed [16:0] root_in;
  logic signed [17:0] root;
  logic signed [17:0] p_q;
  logic signed [19:0] u1_i;
  logic signed [19:0] u1_q;
  logic signed [19:0] u2_i;
  logic signed [19:0] u2_q;
  logic               v0_load;
  logic               v1_load;
  logic               cd_load;
  logic               pending_load;
  logic               v0_clk;
  logic               v1_clk;
  logic               cd_clk;
  logic               pending_clk;

  assign arrive_first  = tag_valid[2] & ~tag_second[2];
  assign arrive_second = tag_valid[2] & tag_second[2];
  assign v0_load       = arrive_first && tag_a[2] == 2'd0;
  assign v1_load       = arrive_first && tag_a[2] == 2'd1;
  assign cd_load       = arrive_first && tag_a[2] == 2'd2;
  assign pending_load  = three_valid[1] || arrive_second;
  assign data_i        = buf_rdata[15:0];
  assign data_q        = buf_rdata[31:16];

  always_comb begin
    s_i     = 17'(v1_i) + 17'(data_i);
    s_q     = 17'(v1_q) + 17'(data_q);
    u0_i    = ((19'(v0_i) + 19'(s_i)) <<< 1) + 19'sd4;
    u0_q    = ((19'(v0_q) + 19'(s_q)) <<< 1) + 19'sd4;
    root_in = three_valid[0] ? d_i : d_q;
    root    = 18'((33'(root_in) * 33'sd28378 + 33'sd8192) >>> 14);
    p_q     = root;
    u1_i    = 20'(c_i) - 20'(p_q);
    u1_q    = 20'(c_q) + 20'(p_i);
    u2_i    = 20'(c_i) + 20'(p_q);
    u2_q    = 20'(c_q) - 20'(p_i);
  end

  // Outputs t0, t1 and t2 of a triple leave 0, 2 and 4 cycles after its
  // last input, so triples three cycles apart never share a write cycle.
  // The constant multiplier takes d of I in the next cycle and d of Q in
  // the one after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_valid <= 4'd0;
    end else begin
      three_valid <= {three_valid[2:0], arrive_first && tag_a[2] == 2'd2};
    end
  end

  cap_clock_gate u_v0_gate (
    .clk         (clk),
    .enable      (v0_load),
    .test_enable (scan_en),
    .gated_clk   (v0_clk)
  );

  cap_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (v1_load),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  cap_clock_gate u_cd_gate (
    .clk         (clk),
    .enable      (cd_load),
    .test_enable (scan_en),
    .gated_clk   (cd_clk)
  );

  always_ff @(posedge v0_clk) begin
    v0_i <= data_i;
    v0_q <= data_q;
  end

  always_ff @(posedge v1_clk) begin
    v1_i <= data_i;
    v1_q <= data_q;
  end

  always_ff @(posedge cd_clk) begin
    c_i <= (19'(v0_i) <<< 1) - 19'(s_i) + 19'sd4;
    c_q <= (19'(v0_q) <<< 1) - 19'(s_q) + 19'sd4;
    d_i <= 17'(v1_i) - 17'(data_i);
    d_q <= 17'(v1_q) - 17'(data_q);
  end

  always_ff @(posedge clk) begin
    p_i <= root;
    three_b[0] <= tag_b[2];
    for (int stage = 1; stage < 4; stage++) begin
      three_b[stage] <= three_b[stage-1];
    end
  end

  // The third output of a triple and the difference of a pair wait
  // in the same register, since the stages never overlap there.
  cap_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (three_valid[1]) begin
      pending_word <= {16'(u2_q >>> 3), 16'(u2_i >>> 3)};
    end else begin
      pending_word <= {pair_q - other_q, pair_i - other_i};
    end
  end

  // ---------------------------------------------------------------------
  // Second stage: loads into the working file
  // ---------------------------------------------------------------------

  // Each group holds base+ and base- (z0 plus and minus z(m/2), or z0
  // twice), then a and b of each pair, in six words of one half of the
  // file. The first point of the group is summed here, and needs no
  // saturation because six values of 15 bits sum to less than 2^17. The
  // point leaves at the latest in the cycle in which the next group's
  // first word restarts the sum.
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic [2:0]         arrive_read;
  logic               arrive_hold;
  logic               arrive_single;
  logic [2:0]         arrive_entry;
  logic [3:0]         arrive_index;
  logic [3:0]         diff_index;
  logic signed [17:0] sum_next_i;
  logic signed [17:0] sum_next_q;
  logic               pair_load;
  logic               pair_clk;
  logic               sum_clk;

  assign shifted_i     = erased ? 16'sd0 : 16'(16'(data_i <<< tag_shift) >>> 1);
  assign shifted_q     = erased ? 16'sd0 : 16'(16'(data_q <<< tag_shift) >>> 1);
  assign arrive_read   = tag_read[2];
  assign arrive_single = size[0] && arrive_read == 3'd0;
  assign arrive_hold   = !arrive_single && (arrive_read[0] == size[0]);
  assign arrive_entry  = arrive_read - {2'd0, ~size[0]};
  assign arrive_index  = (tag_half[2] ? 4'd6 : 4'd0) + {1'b0, arrive_entry};
  assign pair_i        = arrive_single ? shifted_i : hold_i;
  assign pair_q        = arrive_single ? shifted_q : hold_q;
  assign other_i       = arrive_single ? 16'sd0 : shifted_i;
  assign other_q       = arrive_single ? 16'sd0 : shifted_q;
  assign sum_next_i    = (arrive_read == 3'd0 ? 18'sd2 : sum_i) + 18'(shifted_i);
  assign sum_next_q    = (arrive_read == 3'd0 ? 18'sd2 : sum_q) + 18'(shifted_q);
  assign pair_load     = arrive_second && arrive_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_due <= 1'b0;
    end else begin
      diff_due <= arrive_second & ~arrive_hold;
    end
  end

  always_ff @(posedge clk) begin
    diff_index <= arrive_index + 4'd1;
  end

  cap_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    hold_i <= shifted_i;
    hold_q <= shifted_q;
  end

  cap_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (arrive_second),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= sum_next_i;
    sum_q <= sum_next_q;
  end

  // ---------------------------------------------------------------------
  // Working file write port
  // ---------------------------------------------------------------------

  logic [3:0] write_index;

  always_comb begin
    file_write  = 1'b0;
    write_index = 4'd0;
    file_data   = 32'd0;
    if (arrive_first && tag_a[2] == 2'd2) begin
      file_write  = 1'b1;
      write_index = {2'd0, tag_b[2]} * 4'd3;
      file_data   = {16'(u0_q >>> 3), 16'(u0_i >>> 3)};
    end else if (three_valid[1]) begin
      file_write  = 1'b1;
      write_index = {2'd0, three_b[1]} * 4'd3 + 4'd1;
      file_data   = {16'(u1_q >>> 3), 16'(u1_i >>> 3)};
    end else if (three_valid[3]) begin
      file_write  = 1'b1;
      write_index = {2'd0, three_b[3]} * 4'd3 + 4'd2;
      file_data   = pending_word;
    end else if (arrive_second && !arrive_hold) begin
      file_write  = 1'b1;
      write_index = arrive_index;
      file_data   = {pair_q + other_q, pair_i + other_i};
    end else if (diff_due) begin
      file_write  = 1'b1;
      write_index = diff_index;
      file_data   = pending_word;
    end
    file_slot = slot_map[write_index];
  end

  // ---------------------------------------------------------------------
  // First stage: four-point DFTs
  // ---------------------------------------------------------------------

  // One counter paces the four-point reads and the rotations of a job.
  // The even terms t0 and t2 of row ka are read into e in the cycle
  // before the row's first rotation (positions 0, 8 and 16), and t1 and
  // t3 are read again for each rotation. Until the map moves on, row 0 is
  // found by its write index. The read words are chosen a cycle ahead.
  logic        row_next;
  logic [1:0]  row;
  logic [3:0]  row_x;
  logic [3:0]  row_y;
  logic [31:0] word_x;
  logic [31:0] word_y;

  assign row_next = (first_run && tick == 9'd13) ||
                    (consume_run && (consume_position == 5'd7 || consume_position == 5'd15 ||
                                     (consume_position == 5'd23 && consume_job != job_count - 4'd1)));
  assign row      = (consume_run && consume_position == 5'd7)  ? 2'd1 :
                    (consume_run && consume_position == 5'd15) ? 2'd2 : 2'd0;
  assign row_x    = (row == 2'd0) ? 4'd0 : {row, 2'b00};
  assign row_y    = (row == 2'd0) ? 4'd6 : {row, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_run      <= 1'b0;
      consume_job      <= 4'd0;
      consume_position <= 5'd0;
      job_twiddle      <= 6'd0;
    end else begin
      if (first_run && tick == 9'd13) begin
        consume_run      <= 1'b1;
        consume_job      <= 4'd0;
        consume_position <= 5'd0;
        job_twiddle      <= 6'd0;
      end else if (consume_run) begin
        if (consume_position == 5'd23) begin
          consume_position <= 5'd0;
          consume_job      <= consume_job + 4'd1;
          if (consume_job[0]) begin
            job_twiddle <= job_twiddle + twiddle_step;
          end
          if (consume_job == job_count - 4'd1) begin
            consume_run <= 1'b0;
          end
        end else begin
          consume_position <= consume_position + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Working file read ports
  // ---------------------------------------------------------------------

  logic [3:0]         port_x;
  logic [3:0]         port_y;
  logic signed [16:0] row_sum_i;
  logic signed [16:0] row_sum_q;
  logic signed [16:0] row_difference_i;
  logic signed [16:0] row_difference_q;
  logic               row_clk;

  assign port_x = o_x_slot;
  assign port_y = o_y_slot;
  assign word_x = file[port_x];
  assign word_y = file[port_y];

  // The e terms carry the rounding constant of the four-point outputs
  assign row_sum_i        = 17'(signed'(word_x[15:0])) + 17'(signed'(word_y[15:0])) + 17'sd4;
  assign row_sum_q        = 17'(signed'(word_x[31:16])) + 17'(signed'(word_y[31:16])) + 17'sd4;
  assign row_difference_i = 17'(signed'(word_x[15:0])) - 17'(signed'(word_y[15:0])) + 17'sd4;
  assign row_difference_q = 17'(signed'(word_x[31:16])) - 17'(signed'(word_y[31:16])) + 17'sd4;

  cap_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (o_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    e0_i <= row_sum_i;
    e0_q <= row_sum_q;
    e1_i <= row_difference_i;
    e1_q <= row_difference_q;
  end

  // ---------------------------------------------------------------------
  // Term issue
  // ---------------------------------------------------------------------

  logic second_tick_load;
  logic second_tick_clk;

  assign second_tick_load = second_go || second_run;

  cap_clock_gate u_second_tick_gate (
    .clk         (clk),
    .enable      (second_tick_load),
    .test_enable (scan_en),
    .gated_clk   (second_tick_clk)
  );

  always_ff @(posedge second_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_tick <= 9'd0;
    end else if (second_go) begin
      second_tick <= 9'd0;
    end else begin
      second_tick <= second_tick + 9'd1;
    end
  end

  // A rotation is a cosine term and a sine term on the same value. A
  // second-stage output takes a cosine term on a and a sine term on b
  // for each pair, and its base enters as the cosine sum starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_run      <= 1'b0;
      op_group    <= 5'd0;
      op_position <= 4'd0;
    end else begin
      if (second_run && !op_run && second_tick == {5'd0, lead} && op_group == 5'd0) begin
        op_run      <= 1'b1;
        op_position <= 4'd0;
      end else if (op_run) begin
        if (op_position == period - 4'd1) begin
          op_position <= 4'd0;
          op_group    <= op_group + 5'd1;
          if (op_group == 5'd23) begin
            op_run <= 1'b0;
          end
        end else begin
          op_position <= op_position + 4'd1;
        end
      end
      if (second_go) begin
        op_group <= 5'd0;
      end
    end
  end

  logic [9:0]  sequence_word;
  logic        issue_marker;
  logic        issue_term;
  logic        issue_sine;
  logic        issue_start;
  logic        issue_last;
  logic        issue_pair;
  logic [1:0]  issue_n;
  logic [1:0]  issue_k;
  logic [9:0]  issue_angle;
  logic [3:0]  rotate_output;
  logic [3:0]  rotate_point;
  logic [3:0]  next_point;
  logic        op_user;
  logic [3:0]  op_point;
  logic [3:0]  op_half;
  logic [3:0]  issue_x;
  logic [3:0]  issue_y;
  logic        angle_load;
  logic        angle_clk;

  assign sequence_word = term_sequence(size, op_position);
  assign issue_marker  = op_run & sequence_word[9];
  assign issue_term    = consume_run | (op_run & sequence_word[8]);
  assign rotate_output = consume_position[4:1];
  assign rotate_point  = output_point(rotate_output);
  assign next_point    = output_point(rotate_output + 4'd1);
  assign op_user       = (op_group >= 5'd12);
  assign op_point      = op_user ? 4'(op_group - 5'd12) : op_group[3:0];
  assign op_half       = op_group[0] ? 4'd6 : 4'd0;

  // The angle of a rotation is found during the sine term of the rotation
  // before, and the first rotation of a job has k1 = 0.
  assign angle_load = (first_run && tick == 9'd13) || (consume_run && consume_position[0]);

  cap_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (angle_load),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (first_run && tick == 9'd13) begin
      rotate_angle <= 10'd0;
    end else begin
      rotate_angle <= (consume_position == 5'd23) ? 10'd0 :
                      10'({6'd0, next_point} * {4'd0, job_twiddle});
    end
  end

  always_comb begin
    if (consume_run) begin
      issue_sine  = consume_position[0];
      issue_start = 1'b1;
      issue_last  = consume_position[0];
      issue_pair  = 1'b1;
      issue_n     = 2'd0;
      issue_k     = 2'd0;
      issue_angle = rotate_angle;
    end else begin
      issue_sine  = sequence_word[7];
      issue_start = sequence_word[6];
      issue_last  = sequence_word[5];
      issue_pair  = sequence_word[4];
      issue_n     = sequence_word[3:2];
      issue_k     = sequence_word[1:0];
      issue_angle = term_angle(size, issue_n, issue_k);
    end

    // Odd terms t1 and t3 of the rotation's row, or the term and base
    // words of a second-stage output
    if (consume_run) begin
      if (consume_position[4:3] == 2'd0 && consume_position < 5'd6) begin
        issue_x = 4'd3;
        issue_y = 4'd9;
      end else begin
        issue_x = {consume_position[4:3], 2'b10};
        issue_y = {consume_position[4:3], 2'b11};
      end
    end else begin
      issue_x = op_half + {1'b0, issue_n, issue_sine};
      issue_y = op_half + {3'd0, issue_k[0]};
    end
  end

  // ---------------------------------------------------------------------
  // Term pipeline: issue, operands, multiply-accumulate, outputs
  // ---------------------------------------------------------------------

  // Stage prefixes: o for the operand cycle, m for the multiply-accumulate
  // cycle and w for the output cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid  <= 1'b0;
      o_marker <= 1'b0;
      o_row    <= 1'b0;
      m_valid  <= 1'b0;
      m_marker <= 1'b0;
      w_valid  <= 1'b0;
      w_marker <= 1'b0;
    end else begin
      o_valid  <= issue_term;
      o_marker <= issue_marker;
      o_row    <= row_next;
      m_valid  <= o_valid;
      m_marker <= o_marker;
      w_valid  <= m_valid & m_last;
      w_marker <= m_marker;
    end
  end

  // Quadrant fold of the angle, a cycle ahead of the table
  always_ff @(posedge clk) begin
    logic [1:0] quadrant;
    logic [7:0] step;
    logic [9:0] folded;
    if (issue_angle >= 10'd540) begin
      quadrant = 2'd3;
      folded   = issue_angle - 10'd540;
    end else if (issue_angle >= 10'd360) begin
      quadrant = 2'd2;
      folded   = issue_angle - 10'd360;
    end else if (issue_angle >= 10'd180) begin
      quadrant = 2'd1;
      folded   = issue_angle - 10'd180;
    end else begin
      quadrant = 2'd0;
      folded   = issue_angle;
    end
    step = folded[7:0];
    if (issue_sine) begin
      o_step   <= quadrant[0] ? 8'd180 - step : step;
      o_negate <= quadrant[1];
    end else begin
      o_step   <= quadrant[0] ? step : 8'd180 - step;
      o_negate <= quadrant[0] ^ quadrant[1];
    end

    o_first   <= consume_run;
    o_zero    <= !consume_run && issue_n == 2'd0;
    o_sine    <= issue_sine;
    o_start   <= issue_start;
    o_last    <= issue_last;
    o_pair    <= issue_pair;
    o_kb      <= rotate_output[1:0];
    o_x_slot  <= slot_map[row_next ? row_x : issue_x];
    o_y_slot  <= slot_map[row_next ? row_y : issue_y];
    o_address <= (consume_job[0] ? 8'd72 : 8'd0) + 8'({5'd0, size} * {4'd0, rotate_point}) +
                 {5'd0, consume_job[3:1]};
    o_user    <= op_user;
    o_point   <= op_point;
    o_k2      <= {1'b0, issue_k};

    m_first   <= o_first;
    m_sine    <= o_sine;
    m_start   <= o_start;
    m_last    <= o_last;
    m_pair    <= o_pair;
    m_address <= o_address;
    m_user    <= o_user;
    m_point   <= o_point;
    m_k2      <= o_k2;

    w_first   <= m_first;
    w_pair    <= m_pair;
    w_address <= m_address;
    w_user    <= m_user;
    w_point   <= m_point;
    w_k2      <= m_k2;
  end

  // Operands. Output kb of a row adds t1 and t3 to e as one sum of
  // three, with the signs and the swap of I and Q that kb selects.
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;
  logic signed [17:0] row_e_i;
  logic signed [17:0] row_e_q;
  logic signed [17:0] t1_i;
  logic signed [17:0] t1_q;
  logic signed [17:0] t3_i;
  logic signed [17:0] t3_q;
  logic               minus_t1_i;
  logic               minus_t3_i;
  logic               minus_t1_q;
  logic               minus_t3_q;
  logic               mult_load;
  logic               mult_clk;

  always_comb begin
    row_e_i    = o_kb[0] ? 18'(e1_i) : 18'(e0_i);
    row_e_q    = o_kb[0] ? 18'(e1_q) : 18'(e0_q);
    t1_i       = 18'(signed'(o_kb[0] ? word_x[31:16] : word_x[15:0]));
    t1_q       = 18'(signed'(o_kb[0] ? word_x[15:0] : word_x[31:16]));
    t3_i       = 18'(signed'(o_kb[0] ? word_y[31:16] : word_y[15:0]));
    t3_q       = 18'(signed'(o_kb[0] ? word_y[15:0] : word_y[31:16]));
    minus_t1_i = (o_kb == 2'd1) || (o_kb == 2'd2);
    minus_t3_i = o_kb[1];
    minus_t1_q = o_kb[1];
    minus_t3_q = (o_kb == 2'd1) || (o_kb == 2'd2);
    z_i        = row_e_i + (t1_i ^ {18{minus_t1_i}}) + (t3_i ^ {18{minus_t3_i}}) +
                 18'(minus_t1_i) + 18'(minus_t3_i);
    z_q        = row_e_q + (t1_q ^ {18{minus_t1_q}}) + (t3_q ^ {18{minus_t3_q}}) +
                 18'(minus_t1_q) + 18'(minus_t3_q);
  end

  always_ff @(posedge clk) begin
    logic signed [15:0] magnitude_coef;
    magnitude_coef = {1'b0, quarter_sine(o_step)};
    if (!o_valid || o_zero) begin
      coef <= 16'sd0;
    end else begin
      coef <= o_negate ? -magnitude_coef : magnitude_coef;
    end
    base_i <= signed'(word_y[15:0]);
    base_q <= signed'(word_y[31:16]);
  end

  // A rotation keeps its value over the sine term
  assign mult_load = !o_first || !o_sine;

  cap_clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (mult_load),
    .test_enable (scan_en),
    .gated_clk   (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    if (o_first) begin
      mult_i <= 16'(z_i >>> 3);
      mult_q <= 16'(z_q >>> 3);
    end else begin
      mult_i <= signed'(word_x[15:0]);
      mult_q <= signed'(word_x[31:16]);
    end
  end

  // Multiply-accumulate. Cosine and sine terms alternate, so the sum
  // that a term adds to is always the one written two cycles before, and
  // each lane keeps its two sums in a pair of registers that shift every
  // cycle. An idle cycle has a zero coefficient. A start opens the cosine
  // sum with the rounding constant and base, and the sine sum with zero.
  logic signed [31:0] start_i;
  logic signed [31:0] start_q;
  logic signed [31:0] addend_i;
  logic signed [31:0] addend_q;

  always_comb begin
    start_i = m_first ? 32'sd8192 : (32'(base_i) <<< 14) + 32'sd32768;
    start_q = m_first ? 32'sd8192 : (32'(base_q) <<< 14) + 32'sd32768;
    if (m_valid && m_start) begin
      addend_i = m_sine ? 32'sd0 : start_i;
      addend_q = m_sine ? 32'sd0 : start_q;
    end else begin
      addend_i = acc_old_i;
      addend_q = acc_old_q;
    end
  end

  always_ff @(posedge clk) begin
    acc_new_i <= addend_i + mult_i * coef;
    acc_new_q <= addend_q + mult_q * coef;
    acc_old_i <= acc_new_i;
    acc_old_q <= acc_new_q;
  end

  // ---------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------

  logic signed [32:0] first_i;
  logic signed [32:0] first_q;
  logic signed [32:0] second_i;
  logic signed [32:0] second_q;
  logic [31:0]        first_word;
  logic [31:0]        second_word;
  logic [6:0]         first_index;
  logic [6:0]         second_index;
  logic               emitted_load;
  logic               emitted_clk;
  logic               hold_load;
  logic               hold_clk;

  // Every output ends on a sine term, so the cosine sums are the older
  assign first_i      = 33'(acc_old_i) - 33'(acc_new_q);
  assign first_q      = 33'(acc_old_q) + 33'(acc_new_i);
  assign second_i     = 33'(acc_old_i) + 33'(acc_new_q);
  assign second_q     = 33'(acc_old_q) - 33'(acc_new_i);
  assign first_word   = {saturate(first_q), saturate(first_i)};
  assign second_word  = {saturate(second_q), saturate(second_i)};
  assign first_index  = {3'd0, w_point} + 7'({4'd0, w_k2} * 7'd12);
  assign second_index = {3'd0, w_point} + 7'({4'd0, size - w_k2} * 7'd12);

  // First-stage results go back to the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_enable <= 1'b0;
      buf_write  <= 1'b0;
    end else begin
      buf_enable <= read_now | (load_now & ~erased) | (w_valid & w_first);
      buf_write  <= w_valid & w_first;
    end
  end

  always_ff @(posedge clk) begin
    buf_wdata  <= {first_q[29:14], first_i[29:14]};
    write_user <= w_address >= 8'd72;
    buf_addr   <= (w_valid && w_first) ? w_address : read_address;
  end

  // Magnitude mask of the first-stage results, one per user, taken from
  // the registered write word to keep it off the adder path
  for (genvar user = 0; user < 2; user++) begin : g_mask
    logic        mask_load;
    logic        mask_clk;
    logic [14:0] entry;

    assign mask_load = !busy || (buf_enable && buf_write && (write_user == user[0]));

    cap_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!busy) begin
        entry <= 15'd0;
      end else begin
        entry <= entry | magnitude(buf_wdata[15:0]) | magnitude(buf_wdata[31:16]);
      end
    end

    assign mask[user] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent[0] <= 4'd0;
      exponent[1] <= 4'd0;
    end else begin
      exponent[0] <= erased ? 4'd0 : leading_zeros(mask[0]);
      exponent[1] <= erased ? 4'd0 : leading_zeros(mask[1]);
    end
  end

  // Points: an output leaves at once, the second point of a pair two
  // cycles later, and point k2 = 0 from the loader's sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
      hold_due <= 2'd0;
    end else begin
      hold_due <= {hold_due[0], w_valid & ~w_first & w_pair};
      pt_valid <= (w_valid & ~w_first) | w_marker | hold_due[1];
    end
  end

  // Point count
  assign emitted_load = !second_run || (w_valid && !w_first) || w_marker || hold_due[1];

  cap_clock_gate u_emitted_gate (
    .clk         (clk),
    .enable      (emitted_load),
    .test_enable (scan_en),
    .gated_clk   (emitted_clk)
  );

  always_ff @(posedge emitted_clk or negedge rst_n) begin
    if (!rst_n) begin
      emitted <= 8'd0;
    end else if (!second_run) begin
      emitted <= 8'd0;
    end else begin
      emitted <= emitted + 8'd1;
    end
  end

  // Second point of a pair
  assign hold_load = w_valid && !w_first;

  cap_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= second_word;
    hold_index <= second_index;
    hold_user  <= w_user;
  end

  always_ff @(posedge clk) begin
    if (w_marker) begin
      pt_data  <= {sum_q[17:2], sum_i[17:2]};
      pt_index <= {3'd0, w_point};
      pt_user  <= w_user;
      pt_exp   <= exponent[w_user];
    end else if (hold_due[1]) begin
      pt_data  <= hold_data;
      pt_index <= hold_index;
      pt_user  <= hold_user;
      pt_exp   <= exponent[hold_user];
    end else begin
      pt_data  <= first_word;
      pt_index <= first_index;
      pt_user  <= w_user;
      pt_exp   <= exponent[w_user];
    end
    pt_last <= ((w_valid && !w_first) || w_marker || hold_due[1]) &&
               (emitted == total_points - 8'd1);
  end

endmodule
