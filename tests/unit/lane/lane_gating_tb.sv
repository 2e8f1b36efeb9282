// ---------------------------------------------------------------------
// lane_gating_tb.sv
// Gated lane against the lane of release 1.0
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module lane_gating_tb;

  localparam int CASE_CYCLES = 40000;
  localparam int RESET_CYCLES = 4;
  localparam int CONTENTION = 3;
  localparam int SMALL_SUBCARRIERS = 64;
  localparam string CASES [4] = '{"lane_unit", "lane_ports", "lane_extremes", "small"};

  // ------------------------------------------------------------------
  // Clock and both lanes
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        sub_valid = 1'b0;
  logic [63:0] sub_data = '0;
  logic [7:0]  sub_tag = '0;
  logic        res_ready = 1'b0;
  logic        hreq_ready = 1'b0;
  logic        hrsp_valid = 1'b0;
  logic [63:0] hrsp_data = '0;
  logic [3:0]  scan_in = '0;

  logic        sub_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [15:0] res_tag;
  logic        hreq_valid;
  logic        hreq_write;
  logic [11:0] hreq_addr;
  logic [63:0] hreq_wdata;
  logic        dmrs_busy;
  logic [3:0]  scan_out;

  logic scan_en = 1'b0;

  eq_lane dut (.*);

  logic        reference_sub_ready;
  logic        reference_res_valid;
  logic [63:0] reference_res_data;
  logic [15:0] reference_res_tag;
  logic        reference_hreq_valid;
  logic        reference_hreq_write;
  logic [11:0] reference_hreq_addr;
  logic [63:0] reference_hreq_wdata;
  logic        reference_dmrs_busy;
  logic [3:0]  reference_scan_out;

  release_eq_lane reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out),
    .sub_valid  (sub_valid),
    .sub_ready  (reference_sub_ready),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (reference_res_valid),
    .res_ready  (res_ready),
    .res_data   (reference_res_data),
    .res_tag    (reference_res_tag),
    .hreq_valid (reference_hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_write (reference_hreq_write),
    .hreq_addr  (reference_hreq_addr),
    .hreq_wdata (reference_hreq_wdata),
    .hrsp_valid (hrsp_valid),
    .hrsp_data  (hrsp_data),
    .dmrs_busy  (reference_dmrs_busy)
  );

  // every output, valid or not
  localparam int OUTPUT_BITS = 1 + 1 + 64 + 16 + 1 + 1 + 12 + 64 + 1 + 4;

  logic [OUTPUT_BITS-1:0] outputs;
  logic [OUTPUT_BITS-1:0] expected;

  assign outputs  = {sub_ready, res_valid, res_data, res_tag, hreq_valid, hreq_write,
                     hreq_addr, hreq_wdata, dmrs_busy, scan_out};
  assign expected = {reference_sub_ready, reference_res_valid, reference_res_data,
                     reference_res_tag, reference_hreq_valid, reference_hreq_write,
                     reference_hreq_addr, reference_hreq_wdata, reference_dmrs_busy,
                     reference_scan_out};

  logic comparing = 1'b0;

  output_compare #(
    .WIDTH (OUTPUT_BITS)
  ) u_compare (.*);

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [72:0] beats [$];
  logic [63:0] memory [int];
  string       cases;
  int          stall_percent;
  int          ready_percent;
  int          hist_ready_percent;
  int          seed;
  int          cuts = 0;
  int          errors = 0;

  task automatic read_case(string name);
    int          file;
    string       line;
    int          fence;
    int          tag;
    int          key;
    logic [63:0] first;
    logic [63:0] second;

    beats.delete();
    file = $fopen({cases, "/", name, "/lane_beats.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s/%s/lane_beats.hex", cases, name);
    end
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/" && $sscanf(line, "%h %h %h", fence, tag, first) == 3) begin
        beats.push_back({fence[0], tag[7:0], first});
      end
    end
    $fclose(file);

    memory.delete();
    file = $fopen({cases, "/", name, "/lane_memory.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s/%s/lane_memory.hex", cases, name);
    end
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/" && $sscanf(line, "%h %h %h", key, first, second) == 3) begin
        memory[key] = first;
      end
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------
  // Ports, driven on the falling edge
  // ------------------------------------------------------------------

  // Data inputs carry noise whenever their valid is low, so that a
  // register loading outside its enable shows at the outputs.
  int          cycle = 0;
  int          beat_index = 0;
  int          dealt = 0;
  int          results = 0;
  int          requests = 0;
  bit          holding = 1'b0;
  longint      due [$];
  logic [63:0] read_data [$];
  longint      last_due = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // deal bus
      sub_valid = 1'b0;
      if (beat_index < beats.size()) begin
        if (holding || (!(beats[beat_index][72] && dmrs_busy) && $urandom_range(99) >= stall_percent)) begin
          sub_valid = 1'b1;
        end
      end
      if (sub_valid) begin
        sub_tag  = beats[beat_index][71:64];
        sub_data = beats[beat_index][63:0];
      end else begin
        sub_tag  = $urandom;
        sub_data = {$urandom, $urandom};
      end
      holding = sub_valid && !sub_ready;
      if (sub_valid && sub_ready) begin
        beat_index++;
        dealt++;
      end

      // results
      res_ready = $urandom_range(99) < ready_percent;
      if (res_valid && res_ready) begin
        results++;
      end

      // history banks, in order and with contention
      hreq_ready = $urandom_range(99) < hist_ready_percent;
      if (hreq_valid && hreq_ready) begin
        requests++;
        if (hreq_write) begin
          memory[int'(hreq_addr)] = hreq_wdata;
        end else begin
          longint when;
          when = cycle + 5 + $urandom_range(CONTENTION);
          if (when <= last_due) begin
            when = last_due + 1;
          end
          last_due = when;
          due.push_back(when);
          read_data.push_back(memory.exists(int'(hreq_addr)) ? memory[int'(hreq_addr)] : 64'd0);
        end
      end
      hrsp_valid = 1'b0;
      hrsp_data  = {$urandom, $urandom};
      if (due.size() > 0 && due[0] == cycle) begin
        hrsp_valid = 1'b1;
        hrsp_data  = read_data.pop_front();
        void'(due.pop_front());
      end
      scan_in = $urandom;
    end
  end

  // ------------------------------------------------------------------
  // Reset of both lanes
  // ------------------------------------------------------------------

  // The reset falls between edges, and pending reads and the deal in
  // progress are dropped. Dealing restarts at the next header beat.
  task automatic reset_lanes();
    @(negedge clk);
    #1.3;
    rst_n      = 1'b0;
    sub_valid  = 1'b0;
    res_ready  = 1'b0;
    hreq_ready = 1'b0;
    hrsp_valid = 1'b0;
    holding    = 1'b0;
    due.delete();
    read_data.delete();
    last_due = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    comparing = 1'b1;
    #3.0;
    rst_n = 1'b1;
    while (beat_index < beats.size() && beats[beat_index][65:64] != 2'd0) begin
      beat_index++;
    end
  endtask

  // ------------------------------------------------------------------
  // Data subcarriers with a small determinant
  // ------------------------------------------------------------------

  // A noise level of 1 to 3 with weak, sparse channels gives
  // determinants of 1 to 31, whose top bits the case sets never reach.
  // Samples stay small so that most results do not saturate.
  function automatic logic [15:0] random_within(int limit);
    return 16'($urandom_range(2 * limit)) - 16'(limit);
  endfunction

  task automatic make_small(int count);
    int          subcarrier;
    logic [63:0] word;

    beats.delete();
    memory.delete();
    for (int index = 0; index < count; index++) begin
      subcarrier = (index * 37) % 576;
      for (int antenna = 0; antenna < 4; antenna++) begin
        word = '0;
        for (int user = 0; user < 2; user++) begin
          if ($urandom_range(3) == 0) begin
            word[32*user +: 32] = {random_within(255), random_within(255)};
          end
        end
        memory[(subcarrier % 8) * 512 + 7 * (subcarrier / 8) + antenna] = word;
      end
      word = 64'(subcarrier) | (64'($urandom_range(71)) << 10) | (64'($urandom_range(7)) << 17)
           | (64'($urandom_range(31)) << 20) | (64'($urandom_range(1)) << 25)
           | (64'($urandom_range(3, 1)) << 26);
      beats.push_back({index == 0, 8'd0, word});
      for (int beat = 1; beat < 3; beat++) begin
        for (int part = 0; part < 4; part++) begin
          word[16*part +: 16] = random_within(1023);
        end
        beats.push_back({1'b0, 8'(beat), word});
      end
    end
  endtask

  // Pace in percent of cycles: deal stalls, results taken, requests taken
  task automatic run_case(string name, int stall, int ready, int hready, bit cut);
    int start;
    int cut_beat;

    stall_percent      = stall;
    ready_percent      = ready;
    hist_ready_percent = hready;
    if (name == "small") begin
      make_small(SMALL_SUBCARRIERS);
    end else begin
      read_case(name);
    end
    beat_index = 0;
    reset_lanes();
    start = cycle;
    cut_beat = beats.size() / 4 + $urandom_range(beats.size() / 2);
    while (beat_index < beats.size() || res_valid || dmrs_busy || due.size() > 0) begin
      @(negedge clk);
      if (cut && beat_index >= cut_beat) begin
        cut = 1'b0;
        cuts++;
        reset_lanes();
      end
      if (cycle - start > CASE_CYCLES) begin
        $error("case %s: no end after %0d cycles, at beat %0d", name, CASE_CYCLES, beat_index);
        errors++;
        break;
      end
    end
    repeat (40) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // each case at five paces, the slowest cut by a reset
    foreach (CASES[index]) begin
      run_case(CASES[index], 30, 60, 70, 1'b0);
      run_case(CASES[index], 0, 100, 100, 1'b0);
      run_case(CASES[index], 0, 4, 40, 1'b0);
      run_case(CASES[index], 0, 100, 20, 1'b0);
      run_case(CASES[index], 60, 15, 30, 1'b1);
    end

    $display("%0d cycles compared, %0d beats, %0d results, %0d history requests, %0d resets, %0d differ",
             u_compare.compared, dealt, results, requests, cuts, u_compare.differ);
    if (errors == 0 && u_compare.differ == 0 && results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
