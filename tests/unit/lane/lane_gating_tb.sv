// ---------------------------------------------------------------------
// lane_gating_tb.sv
// Gated lane against the lane of release 1.0
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module lane_gating_tb;

  import unit_bench::*;
  import lane_bench::*;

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

  `include "lane_signals.svh"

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
  string       cases;
  int          stall_percent;
  int          ready_percent;
  int          hist_ready_percent;
  int          cuts = 0;
  int          errors = 0;

  history_banks history = new();

  task automatic read_case(string name);
    read_beats({cases, "/", name, "/lane_beats.hex"}, beats);
    read_words({cases, "/", name, "/lane_memory.hex"}, 1, history.words);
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

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // deal bus
      sub_valid = offer_beat(beats, beat_index, holding, dmrs_busy, stall_percent);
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

      // history banks
      hreq_ready = $urandom_range(99) < hist_ready_percent;
      if (hreq_valid && hreq_ready) begin
        requests++;
        history.take(hreq_write, hreq_addr, hreq_wdata, cycle, CONTENTION);
      end
      hrsp_data  = {$urandom, $urandom};
      hrsp_valid = history.respond(cycle, hrsp_data);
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
    history.drop();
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
    history.words.delete();
    for (int index = 0; index < count; index++) begin
      subcarrier = (index * 37) % 576;
      for (int antenna = 0; antenna < 4; antenna++) begin
        word = '0;
        for (int user = 0; user < 2; user++) begin
          if ($urandom_range(3) == 0) begin
            word[32*user +: 32] = {random_within(255), random_within(255)};
          end
        end
        history.words[(subcarrier % 8) * 512 + 7 * (subcarrier / 8) + antenna] = word;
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
    while (beat_index < beats.size() || res_valid || dmrs_busy || history.busy()) begin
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
    cases = plusarg_text("cases", "tests/cases");
    void'($urandom(plusarg_number("seed", 1)));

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
    finish_bench(errors == 0 && u_compare.differ == 0 && results > 0);
  end

endmodule
