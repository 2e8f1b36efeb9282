// ---------------------------------------------------------------------
// front_tb.sv
// Unit bench of the ingress and the distributor
// ---------------------------------------------------------------------

module front_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = !clk;

  // ===================================================================
  // Design under test
  // ===================================================================

  logic         rst_sync_n;
  logic         in_valid;
  logic         in_ready;
  logic [1:0]   in_kind;
  logic         in_first;
  logic         in_last;
  logic [191:0] in_data;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_config;
  logic         beat_first;
  logic         beat_last;
  logic         beat_extra;
  logic [9:0]   beat_sub;
  logic [2:0]   beat_nb;
  logic [2:0]   beat_prb;
  logic [3:0]   beat_index;
  logic [3:0]   beat_symbol;
  logic [191:0] beat_data;
  logic [3:0]   sub_valid;
  logic [3:0]   sub_ready;
  logic [63:0]  sub_data;
  logic [7:0]   sub_tag;
  logic [3:0]   dmrs_busy;
  logic         xbar_empty;
  logic         rec_valid;
  logic         rec_ready;
  logic [35:0]  rec_data;

  cap_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  cap_ingress u_ingress (
    .rst_n   (rst_sync_n),
    .scan_en (1'b0),
    .*
  );

  cap_dist u_dist (
    .rst_n   (rst_sync_n),
    .scan_en (1'b0),
    .*
  );

  // ===================================================================
  // Reference model of the framing, configuration and dealing rules
  // ===================================================================

  typedef struct packed {
    logic [2:0]  first;
    logic [2:0]  prbs;
    logic [3:0]  user0;
    logic [3:0]  user1;
    logic [2:0]  rep;
    logic [2:0]  weight;
    logic [15:0] noise;
  } config_t;

  typedef struct packed {
    logic [63:0]  header;
    logic [7:0]   tag;
    logic [191:0] data;
    logic         fence;
  } deal_t;

  config_t     pending   [8];
  config_t     active    [8];
  bit          renewed   [8];
  bit          idle      [8];
  int          repetition[8];
  bit          restart   [8];
  bit          has_mean  [8];
  bit          got3      [8];
  bit          emitted   [8];
  int          count     [8];
  bit          seen_first;
  bit          in_frame;
  bit          fresh;
  int          symbol;
  int          sub;
  int          data_symbol;
  int          sequence_count;
  int          symbol_id;
  bit          fence_armed;
  int          fence_id;

  deal_t       expect_deals   [$];
  logic [35:0] expect_records [$];
  int          model_deals;
  int          model_records;
  int          model_restarts;
  int          model_cut_records;

  function automatic void model_reset();
    for (int n = 0; n < 8; n++) begin
      renewed[n]    = 0;
      idle[n]       = 1;
      repetition[n] = 0;
      restart[n]    = 1;
      has_mean[n]   = 0;
      got3[n]       = 0;
      emitted[n]    = 0;
      count[n]      = 0;
    end
    seen_first  = 0;
    in_frame    = 0;
    fresh       = 1;
    symbol      = 0;
    sub         = 0;
    data_symbol = 12;
    sequence_count    = 0;
    symbol_id   = 0;
    fence_armed = 0;
    fence_id    = 0;
    expect_deals.delete();
    expect_records.delete();
  endfunction

  function automatic void model_record(input int nb, input int number);
    logic [35:0] record;
    int          reps;
    reps = 1 << active[nb].rep;
    record[2:0]   = 3'(nb);
    record[7:3]   = 5'(sequence_count);
    record[14:8]  = 7'(number);
    record[17:15] = active[nb].prbs;
    record[21:18] = 4'(data_symbol);
    record[22]    = (repetition[nb] == 0);
    record[23]    = (repetition[nb] == reps - 1);
    record[26:24] = active[nb].rep;
    record[30:27] = active[nb].user0;
    record[34:31] = active[nb].user1;
    record[35]    = !has_mean[nb];
    expect_records.push_back(record);
    model_records++;
    if (number != 12 * active[nb].prbs) model_cut_records++;
  endfunction

  // Records of the current data symbol that were not yet sent, then the
  // move to the next data symbol.
  function automatic void model_end_data_symbol();
    for (int n = 0; n < 8; n++) begin
      if (!idle[n] && !emitted[n]) model_record(n, count[n]);
      emitted[n] = 0;
      count[n]   = 0;
    end
    sequence_count    = (sequence_count + 1) % 32;
    data_symbol = data_symbol + 1;
  endfunction

  function automatic void model_subframe_start();
    for (int n = 0; n < 8; n++) begin
      bit boundary;
      bit take;
      bit changed;
      active[n].noise  = pending[n].noise;
      active[n].weight = pending[n].weight;
      boundary = idle[n] || (repetition[n] == (1 << active[n].rep) - 1);
      if (boundary) begin
        take = renewed[n] && (pending[n].prbs != 0);
        changed = (pending[n].first != active[n].first) || (pending[n].prbs != active[n].prbs)
               || (pending[n].user0 != active[n].user0) || (pending[n].user1 != active[n].user1);
        if (take && (idle[n] || changed)) begin
          restart[n]  = 1;
          has_mean[n] = 0;
          model_restarts++;
        end
        if (take) begin
          active[n].first = pending[n].first;
          active[n].prbs  = pending[n].prbs;
          active[n].user0 = pending[n].user0;
          active[n].user1 = pending[n].user1;
          active[n].rep   = pending[n].rep;
        end
        idle[n]       = !take;
        repetition[n] = 0;
        renewed[n]    = 0;
      end else begin
        repetition[n]++;
      end
      got3[n] = 0;
    end
  endfunction

  function automatic void model_beat(input logic [1:0] kind, input logic first, input logic last,
                                     input logic [191:0] data);
    if (kind == 2'd3) return;

    if (kind == 2'd2) begin
      config_t fields;
      bit      accept;
      accept = seen_first || first;
      fields.first  = data[5:3];
      fields.prbs   = data[8:6];
      fields.user0  = data[12:9];
      fields.user1  = data[16:13];
      fields.rep    = data[19:17];
      fields.weight = data[22:20];
      fields.noise  = data[47:32];
      if (accept && (int'(fields.first) + int'(fields.prbs) <= 6) && (fields.rep <= 5)) begin
        seen_first = 1;
        pending[data[2:0]] = fields;
        renewed[data[2:0]] = 1;
      end
      return;
    end

    if (first) begin
      seen_first = 1;
      while (data_symbol < 12) model_end_data_symbol();
      model_subframe_start();
      in_frame    = 1;
      symbol      = 0;
      sub         = 0;
      data_symbol = 0;
      for (int n = 0; n < 8; n++) begin
        emitted[n] = 0;
        count[n]   = 0;
      end
    end else if (!in_frame) begin
      return;
    end

    if ((sub >= 576) && !last) return;

    if (first || fresh) symbol_id++;
    fresh = last;

    if (sub < 576) begin
      int nb;
      int prb;
      int index;
      bit allocated;
      bit last_position;
      nb    = sub / 72;
      prb   = (sub % 72) / 12;
      index = sub % 12;
      allocated = !idle[nb] && (prb >= active[nb].first) && (prb < active[nb].first + active[nb].prbs)
               && ((symbol != 1) || got3[nb]);
      last_position = (prb == active[nb].first + active[nb].prbs - 1) && (index == 11);
      if (allocated) begin
        deal_t deal;
        deal.header         = '0;
        deal.header[9:0]    = 10'(sub);
        deal.header[16:10]  = 7'(12 * (prb - active[nb].first) + index);
        deal.header[19:17]  = 3'(nb);
        deal.header[24:20]  = 5'(sequence_count);
        deal.header[25]     = !has_mean[nb];
        deal.header[41:26]  = active[nb].noise;
        deal.tag[1:0]       = 2'd0;
        deal.tag[2]         = (symbol < 2);
        deal.tag[3]         = (symbol == 1);
        deal.tag[4]         = restart[nb];
        deal.tag[7:5]       = active[nb].weight;
        deal.data           = data;
        deal.fence          = fence_armed && (fence_id != symbol_id);
        if (symbol < 2) begin
          fence_armed = 1;
          fence_id    = symbol_id;
        end else begin
          fence_armed = 0;
        end
        expect_deals.push_back(deal);
        model_deals++;
        if (last_position && (symbol == 0)) got3[nb] = 1;
        if (last_position && (symbol == 1)) begin
          has_mean[nb] = 1;
          restart[nb]  = 0;
        end
        if (symbol >= 2) begin
          count[nb]++;
          if (last_position) begin
            model_record(nb, count[nb]);
            emitted[nb] = 1;
          end
        end
      end
    end

    if (last) begin
      if (symbol >= 2) model_end_data_symbol();
      symbol++;
      sub = 0;
      if (symbol == 14) in_frame = 0;
    end else begin
      sub++;
    end
  endfunction

  // ===================================================================
  // Input driver
  // ===================================================================

  typedef struct packed {
    logic [1:0]   kind;
    logic         first;
    logic         last;
    logic [191:0] data;
  } beat_t;

  beat_t send_queue [$];
  int    gap_percent;
  int    beats_sent;

  // A beat is taken from the queue at the rising edge that moves it, and
  // the next one is presented at the falling edge, so the driver has no race
  // with the design.
  bit beat_moved;

  always @(posedge clk) begin
    beat_moved <= 1'b0;
    if (in_valid && in_ready) begin
      model_beat(in_kind, in_first, in_last, in_data);
      void'(send_queue.pop_front());
      beats_sent++;
      beat_moved <= 1'b1;
    end
  end

  initial begin
    in_valid = 1'b0;
    in_kind  = '0;
    in_first = 1'b0;
    in_last  = 1'b0;
    in_data  = '0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        send_queue.delete();
        in_valid = 1'b0;
      end else if (send_queue.size() > 0 && ((in_valid && !beat_moved) || ($urandom_range(0, 99) >= gap_percent))) begin
        in_valid = 1'b1;
        {in_kind, in_first, in_last, in_data} = send_queue[0];
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  function automatic logic [191:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void send(input logic [1:0] kind, input logic first, input logic last,
                               input logic [191:0] data);
    beat_t beat;
    beat.kind  = kind;
    beat.first = first;
    beat.last  = last;
    beat.data  = data;
    send_queue.push_back(beat);
  endfunction

  function automatic logic [191:0] config_beat(input int nb, input int first, input int prbs,
                                               input int user0, input int user1, input int rep,
                                               input int weight, input int noise);
    logic [191:0] data;
    data        = '0;
    data[2:0]   = 3'(nb);
    data[5:3]   = 3'(first);
    data[8:6]   = 3'(prbs);
    data[12:9]  = 4'(user0);
    data[16:13] = 4'(user1);
    data[19:17] = 3'(rep);
    data[22:20] = 3'(weight);
    data[47:32] = 16'(noise);
    return data;
  endfunction

  // A packet of random beats. Identical renewals, PRB counts of 0 and
  // rejected beats are all drawn.
  function automatic void send_random_packet(input int beats);
    for (int b = 0; b < beats; b++) begin
      int nb;
      int first;
      int prbs;
      int rep;
      int user0;
      int user1;
      nb    = $urandom_range(0, 7);
      first = $urandom_range(0, 5);
      prbs  = $urandom_range(1, 6 - first);
      rep   = $urandom_range(0, 2);
      user0 = $urandom_range(0, 15);
      user1 = $urandom_range(0, 15);
      case ($urandom_range(0, 9))
        0: prbs = 0;
        1: prbs = 7 - first;
        2: rep = 6;
        3, 4: begin
          first = pending[nb].first;
          prbs  = pending[nb].prbs;
          user0 = pending[nb].user0;
          user1 = pending[nb].user1;
          rep   = pending[nb].rep;
        end
        default: ;
      endcase
      send(2'd2, b == 0, b == beats - 1,
           config_beat(nb, first, prbs, user0, user1, rep, $urandom_range(0, 7), $urandom_range(0, 65535)));
    end
  endfunction

  // One symbol of sample beats. A length below 576 cuts the symbol, a
  // length above 576 sends extra beats, and no_last leaves in_last off.
  function automatic void send_symbol(input bit first, input int length, input bit no_last);
    for (int s = 0; s < length; s++) begin
      send(2'd0, first && (s == 0), !no_last && (s == length - 1), random_data());
    end
  endfunction

  function automatic void send_subframe(input int cut_symbol, input int cut_length);
    for (int symbol_number = 0; symbol_number < 14; symbol_number++) begin
      if (symbol_number == cut_symbol) begin
        send_symbol(symbol_number == 0, cut_length, 1'b0);
      end else begin
        send_symbol(symbol_number == 0, 576, 1'b0);
      end
    end
  endfunction

  function automatic void send_partial_subframe(input int symbols, input int tail_beats);
    for (int symbol_number = 0; symbol_number < symbols; symbol_number++) begin
      send_symbol(symbol_number == 0, 576, 1'b0);
    end
    send_symbol(symbols == 0, tail_beats, 1'b1);
  endfunction

  task automatic drain();
    while (send_queue.size() > 0) @(posedge clk);
    repeat (400) @(posedge clk);
  endtask

  // ===================================================================
  // Lane models
  // ===================================================================

  int ready_percent;
  int lane_busy_count [4];
  int lane_release    [4][$];
  int lane_beat       [4];
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sub_ready <= 4'b0000;
      dmrs_busy <= 4'b0000;
      for (int l = 0; l < 4; l++) begin
        lane_busy_count[l] = 0;
        lane_release[l].delete();
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (sub_valid[l] && sub_ready[l] && sub_tag[2] && (sub_tag[1:0] == 2'd0)) begin
          lane_busy_count[l]++;
        end
        if (sub_valid[l] && sub_ready[l] && sub_tag[2] && (sub_tag[1:0] == 2'd3)) begin
          lane_release[l].push_back(cycle + $urandom_range(2, 40));
        end
        while (lane_release[l].size() > 0 && lane_release[l][0] <= cycle) begin
          void'(lane_release[l].pop_front());
          lane_busy_count[l]--;
        end
        dmrs_busy[l] <= (lane_busy_count[l] > 0);
        sub_ready[l] <= ($urandom_range(0, 99) < ready_percent);
      end
    end
  end

  int empty_percent;

  always @(posedge clk) begin
    xbar_empty <= ($urandom_range(0, 99) < empty_percent);
    rec_ready  <= ($urandom_range(0, 99) < ready_percent);
  end

  // ===================================================================
  // Monitors
  // ===================================================================

  int      errors;
  int      deals_seen;
  int      records_seen;
  int      fences_checked;
  int      quiet;
  deal_t   current;
  int      current_lane;
  int      current_beats;
  bit      current_fence_ok;
  bit      fence_ok_at_load;
  int      last_lane;
  int      expect_lane;
  bit      check_lane;

  // The lane of a new header is checked in the cycle after its load.
  always @(posedge clk) begin
    #1;
    if (check_lane && rst_sync_n && (sub_valid != (4'b0001 << expect_lane))) begin
      fail($sformatf("header dealt to lanes %b, expected lane %0d", sub_valid, expect_lane));
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) $error("%s", text);
  endfunction

  function automatic void finish_deal();
    deal_t expected;
    if (expect_deals.size() == 0) begin
      fail($sformatf("unexpected deal of subcarrier %0d", current.header[9:0]));
      return;
    end
    expected = expect_deals.pop_front();
    if (current.header !== expected.header || current.tag !== expected.tag) begin
      fail($sformatf("deal %0d header %h tag %h, expected header %h tag %h", deals_seen,
                     current.header, current.tag, expected.header, expected.tag));
    end
    if (current.data[127:0] !== expected.data[127:0]
        || (expected.tag[2] && current.data[191:128] !== expected.data[191:128])) begin
      fail($sformatf("deal %0d data differs", deals_seen));
    end
    if (expected.fence && !current_fence_ok) begin
      fail($sformatf("deal %0d of subcarrier %0d passed the fence early", deals_seen, current.header[9:0]));
    end
    if (expected.fence) fences_checked++;
    deals_seen++;
  endfunction

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (u_dist.load_header) begin
        int choice;
        fence_ok_at_load = (quiet >= 4) && (dmrs_busy == 4'b0000) && xbar_empty;
        choice = -1;
        for (int offset = 3; offset >= 0; offset--) begin
          if (sub_ready[(last_lane + 1 + offset) % 4]) choice = (last_lane + 1 + offset) % 4;
        end
        expect_lane = choice;
        last_lane   = choice;
        check_lane  = 1;
      end else begin
        check_lane  = 0;
      end
      if (!$onehot0(sub_valid)) fail("more than one sub_valid");
      for (int l = 0; l < 4; l++) begin
        if (sub_valid[l] && sub_ready[l]) begin
          if (sub_tag[1:0] == 2'd0) begin
            current          = '0;
            current.header   = sub_data;
            current.tag      = sub_tag;
            current_lane     = l;
            current_beats    = 1;
            current_fence_ok = fence_ok_at_load;
          end else begin
            if (l != current_lane) fail("beat of a subcarrier on another lane");
            if (sub_tag[1:0] != 2'(current_beats)) fail("beat out of order");
            if (sub_tag[7:2] != current.tag[7:2]) fail("tag changed within a subcarrier");
            current.data[64 * (current_beats - 1) +: 64] = sub_data;
            current_beats++;
          end
          if (current_beats == (current.tag[2] ? 4 : 3)) finish_deal();
        end
      end
      quiet = (|sub_valid) ? 0 : quiet + 1;

      if (rec_valid && rec_ready) begin
        if (expect_records.size() == 0) begin
          fail($sformatf("unexpected record %h", rec_data));
        end else begin
          logic [35:0] expected;
          expected = expect_records.pop_front();
          if (rec_data !== expected) begin
            fail($sformatf("record %0d is %h, expected %h", records_seen, rec_data, expected));
          end
        end
        records_seen++;
      end
    end else begin
      check_lane = 0;
    end
  end

  // ===================================================================
  // Scenarios
  // ===================================================================

  task automatic check_empty(input string name);
    if (expect_deals.size() != 0) fail($sformatf("%s: %0d deals missing", name, expect_deals.size()));
    if (expect_records.size() != 0) fail($sformatf("%s: %0d records missing", name, expect_records.size()));
    $display("%s: deals %0d, records %0d, fences %0d, errors %0d", name, deals_seen, records_seen,
             fences_checked, errors);
  endtask

  // edges from reset release to in_ready
  task automatic check_ready(input string name, input int expected);
    int edges;

    edges = 0;
    while (!in_ready) begin
      @(posedge clk);
      edges++;
      #1;
    end
    if (edges != expected) fail($sformatf("%s: in_ready rose after %0d edges", name, edges));
    $display("%s: in_ready after %0d edges", name, edges);
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    model_reset();
    last_lane = 3;
    #2;
    rst_n = 1'b1;
  endtask

  // Packets of one beat on narrowband 4, each followed by a subframe.
  // Columns: the fields of config_beat, then the cut symbol and length.
  localparam int RULE_STEPS [7][10] = '{
    '{4, 1, 4, 3, 5, 0, 2, 1000, 99, 0},
    '{4, 1, 4, 3, 6, 0, 2, 1000, 99, 0},
    '{4, 1, 4, 3, 6, 0, 2, 1000, 0, 312},
    '{4, 1, 4, 2, 6, 0, 2, 1000, 1, 320},
    '{4, 1, 4, 2, 6, 2, 2, 1000, 99, 0},
    '{4, 0, 2, 2, 6, 0, 5, 2000, 99, 0},
    '{4, 0, 2, 2, 6, 0, 6, 3000, 99, 0}
  };

  initial begin
    int start;
    errors        = 0;
    last_lane     = 3;
    gap_percent   = 10;
    ready_percent = 80;
    empty_percent = 85;
    model_reset();

    // Readiness after reset
    repeat (5) @(posedge clk);
    #2;
    rst_n = 1'b1;
    check_ready("reset", 3);

    // Drop after reset, then a packet before the first subframe
    send_symbol(1'b0, 40, 1'b0);
    send(2'd2, 1'b0, 1'b1, config_beat(0, 0, 6, 1, 2, 0, 1, 100));
    send(2'd2, 1'b1, 1'b0, config_beat(1, 2, 3, 3, 4, 1, 2, 200));
    send(2'd3, 1'b0, 1'b0, random_data());
    send(2'd2, 1'b0, 1'b0, config_beat(7, 5, 1, 5, 6, 2, 3, 300));
    send(2'd2, 1'b0, 1'b1, config_beat(3, 4, 3, 7, 8, 0, 3, 400));
    send_subframe(99, 0);
    send_subframe(99, 0);
    drain();
    check_empty("basic");

    // Directed rules on narrowband 4 (PRBs 1 to 4, subcarriers 300 to 347)
    foreach (RULE_STEPS[step]) begin
      int row [10];

      row = RULE_STEPS[step];
      send(2'd2, 1'b1, 1'b1, config_beat(row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7]));
      send_subframe(row[8], row[9]);
    end
    repeat (3) send_subframe(99, 0);
    drain();
    check_empty("rules");

    // Unallocated beats leave at one per cycle
    gap_percent = 0;
    send(2'd2, 1'b1, 1'b0, config_beat(0, 0, 0, 0, 0, 0, 0, 0));
    send(2'd2, 1'b0, 1'b0, config_beat(1, 0, 0, 0, 0, 0, 0, 0));
    send(2'd2, 1'b0, 1'b1, config_beat(7, 0, 0, 0, 0, 0, 0, 0));
    send_subframe(99, 0);
    send_subframe(99, 0);
    drain();
    start = cycle;
    send_subframe(99, 0);
    while (send_queue.size() > 0) @(posedge clk);
    if (cycle - start > 14 * 576 + 4) fail($sformatf("idle subframe took %0d cycles", cycle - start));
    $display("rate: idle subframe of %0d beats in %0d cycles", 14 * 576, cycle - start);
    drain();
    check_empty("rate");
    gap_percent = 10;

    // Random packets, renewals and cuts
    for (int round = 0; round < 24; round++) begin
      if ($urandom_range(0, 2) != 0) send_random_packet($urandom_range(1, 8));
      case ($urandom_range(0, 9))
        0:       send_subframe(0, $urandom_range(1, 575));
        1:       send_subframe(1, $urandom_range(1, 575));
        2:       send_subframe($urandom_range(2, 13), $urandom_range(1, 575));
        3:       send_subframe($urandom_range(0, 13), 576 + $urandom_range(1, 5));
        4:       send_partial_subframe($urandom_range(0, 13), $urandom_range(1, 575));
        5: begin
          send_subframe(99, 0);
          send_symbol(1'b0, 30, 1'b0);
        end
        default: send_subframe(99, 0);
      endcase
      if (round % 6 == 5) begin
        ready_percent = $urandom_range(30, 100);
        empty_percent = $urandom_range(50, 100);
      end
    end
    drain();
    check_empty("random");

    // Reset in mid-traffic, then traffic that starts without in_first
    send_random_packet(8);
    send_subframe(99, 0);
    send_subframe(99, 0);
    repeat ($urandom_range(3000, 20000)) @(posedge clk);
    apply_reset(4);
    deals_seen   = 0;
    records_seen = 0;
    send_symbol(1'b0, 100, 1'b0);
    send(2'd2, 1'b1, 1'b1, config_beat(2, 5, 3, 1, 1, 0, 0, 0));
    send(2'd3, 1'b1, 1'b0, random_data());
    send(2'd2, 1'b0, 1'b1, config_beat(2, 0, 6, 1, 1, 0, 0, 0));
    send_symbol(1'b0, 20, 1'b0);
    send_random_packet(8);
    send_subframe(99, 0);
    send_random_packet(4);
    send_subframe(99, 0);
    send_subframe(5, 300);
    drain();
    check_empty("reset");

    // Synchronizer bypass in test mode
    test_mode = 1'b1;
    apply_reset(4);
    check_ready("test mode", 1);
    send(2'd2, 1'b1, 1'b1, config_beat(6, 0, 6, 9, 10, 0, 1, 500));
    send_subframe(99, 0);
    drain();
    check_empty("test mode");
    test_mode = 1'b0;

    $display("model: deals %0d, records %0d, cut records %0d, restarts %0d", model_deals, model_records,
             model_cut_records, model_restarts);
    if (errors == 0) begin
      $display("front_tb: 1 passed, 0 failed");
    end else begin
      $display("front_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("front_tb failed");
    end
    $finish;
  end

endmodule
