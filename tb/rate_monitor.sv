// ---------------------------------------------------------------------
// rate_monitor.sv
// Handshake and occupancy counts of the top level
// ---------------------------------------------------------------------

module rate_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_ready,
  input logic       beat_valid,
  input logic       beat_ready,
  input logic [3:0] sub_valid,
  input logic [3:0] sub_ready,
  input logic [3:0] hreq_valid,
  input logic [3:0] hreq_ready,
  input logic [3:0] res_valid,
  input logic [3:0] res_ready,
  input logic       rec_valid,
  input logic       rec_ready,
  input logic       job_valid,
  input logic       job_ready,
  input logic       job_done,
  input logic       sym_valid,
  input logic       sym_ready,
  input logic       pt_valid,
  input logic       pt_ready,
  input logic       egress_valid,
  input logic       egress_ready,
  input logic       out_valid,
  input logic       out_ready,
  input logic [1:0] buffer_taken
);

  // ===================================================================
  // Links and units
  // ===================================================================

  localparam int LINKS = 20;
  localparam int UNITS = 10;

  localparam int UNIT_INGRESS     = 0;
  localparam int UNIT_DISTRIBUTOR = 1;
  localparam int UNIT_LANE        = 2;
  localparam int UNIT_COLLECTOR   = 6;
  localparam int UNIT_IDFT        = 7;
  localparam int UNIT_COMBINER    = 8;
  localparam int UNIT_EGRESS      = 9;

  string link_names [LINKS] = '{
    "in", "beat",
    "sub[0]", "sub[1]", "sub[2]", "sub[3]",
    "hreq[0]", "hreq[1]", "hreq[2]", "hreq[3]",
    "res[0]", "res[1]", "res[2]", "res[3]",
    "rec", "job", "sym", "pt", "egress", "out"
  };

  string unit_names [UNITS] = '{
    "ingress", "distributor", "lane0", "lane1", "lane2", "lane3",
    "collector", "idft", "combiner", "egress"
  };

  string unit_rules [UNITS] = '{
    "in moved", "beat moved",
    "sub_ready[0] low", "sub_ready[1] low", "sub_ready[2] low", "sub_ready[3] low",
    "both buffers taken", "job held", "pt moved", "egress moved"
  };

  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0] link_ready;

  assign link_valid = {out_valid, egress_valid, pt_valid, sym_valid, job_valid, rec_valid,
                       res_valid, hreq_valid, sub_valid, beat_valid, in_valid};
  assign link_ready = {out_ready, egress_ready, pt_ready, sym_ready, job_ready, rec_ready,
                       res_ready, hreq_ready, sub_ready, beat_ready, in_ready};

  // ===================================================================
  // Counts
  // ===================================================================

  longint moved [LINKS] = '{default: 0};
  longint stalled [LINKS] = '{default: 0};
  longint idle [LINKS] = '{default: 0};
  longint lane_not_ready [4] = '{default: 0};
  longint buffers_by_taken [3] = '{default: 0};
  longint idft_busy = 0;
  longint idft_jobs = 0;
  longint idft_done = 0;
  longint run_cycles = 0;
  longint reset_cycles = 0;
  bit     idft_holding = 1'b0;

  // One entry per clock edge, so the index is the bench's cycle number
  logic [UNITS-1:0] busy_by_cycle [$];

  always @(posedge clk) begin
    logic [UNITS-1:0] busy;
    int               taken;

    busy = '0;
    if (!rst_n) begin
      reset_cycles++;
      idft_holding = 1'b0;
    end else begin
      run_cycles++;

      // Handshakes
      for (int link = 0; link < LINKS; link++) begin
        if (link_valid[link] && link_ready[link]) begin
          moved[link]++;
        end else if (link_valid[link]) begin
          stalled[link]++;
        end else begin
          idle[link]++;
        end
      end

      // Lane fronts
      for (int lane = 0; lane < 4; lane++) begin
        if (!sub_ready[lane]) begin
          lane_not_ready[lane]++;
          busy[UNIT_LANE + lane] = 1'b1;
        end
      end

      // Collector buffers
      taken = int'(buffer_taken[0]) + int'(buffer_taken[1]);
      buffers_by_taken[taken]++;
      busy[UNIT_COLLECTOR] = taken == 2;

      // IDFT jobs
      // A job is held from the edge that takes it to the edge that samples
      // its job_done. The next job can be taken at that same edge, so the
      // release is applied first.
      if (idft_holding) begin
        idft_busy++;
        busy[UNIT_IDFT] = 1'b1;
      end
      if (job_done) begin
        idft_done++;
        idft_holding = 1'b0;
      end
      if (job_valid && job_ready) begin
        idft_jobs++;
        idft_holding = 1'b1;
      end

      // Units that take one item a cycle
      busy[UNIT_INGRESS]     = in_valid && in_ready;
      busy[UNIT_DISTRIBUTOR] = beat_valid && beat_ready;
      busy[UNIT_COMBINER]    = pt_valid && pt_ready;
      busy[UNIT_EGRESS]      = egress_valid && egress_ready;
    end
    busy_by_cycle.push_back(busy);
  end

  // ===================================================================
  // Report
  // ===================================================================

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic real percent(longint part, longint whole);
    if (whole <= 0) begin
      return 0.0;
    end
    return 100.0 * real'(part) / real'(whole);
  endfunction

  // The window is the bench's own for mre_per_s, from the cycle of the
  // first counted input beat to that of the last, so it is read from the
  // bench by name.
  final begin
    longint first;
    longint last;
    longint window;
    longint busy_count [UNITS];
    int     limiting;

    $display("rate counts over %0d cycles out of reset and %0d in reset", run_cycles,
             reset_cycles);
    $display("  link        moved    stalled       idle   moved %%");
    for (int link = 0; link < LINKS; link++) begin
      $display("  %s %8d   %8d   %8d     %5.1f", padded(link_names[link], 8), moved[link],
               stalled[link], idle[link], percent(moved[link], run_cycles));
    end
    $display("  idft jobs %0d, job_done pulses %0d, busy %0d cycles (%.1f %%)", idft_jobs,
             idft_done, idft_busy, percent(idft_busy, run_cycles));
    $display("  collector buffers taken: none %0d, one %0d, two %0d cycles",
             buffers_by_taken[0], buffers_by_taken[1], buffers_by_taken[2]);
    $display("  lane fronts with sub_ready low: %0d %0d %0d %0d cycles", lane_not_ready[0],
             lane_not_ready[1], lane_not_ready[2], lane_not_ready[3]);

    first = capelin_tb.first_counted;
    last = capelin_tb.last_counted;
    if (first < 0 || last < first || last >= busy_by_cycle.size()) begin
      $display("rate window: none, no counted input beats");
    end else begin
      window = last - first + 1;
      busy_count = '{default: 0};
      for (longint cycle = first; cycle <= last; cycle++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          if (busy_by_cycle[cycle][unit]) begin
            busy_count[unit]++;
          end
        end
      end

      $display("rate window: cycles %0d to %0d, %0d cycles", first, last, window);
      $display("  unit          busy    busy %%   busy means");
      limiting = 0;
      for (int unit = 0; unit < UNITS; unit++) begin
        $display("  %s %8d    %5.1f   %s", padded(unit_names[unit], 11), busy_count[unit],
                 percent(busy_count[unit], window), unit_rules[unit]);
        if (busy_count[unit] > busy_count[limiting]) begin
          limiting = unit;
        end
      end
      $display("limiting unit %s, busy %.1f %%", unit_names[limiting],
               percent(busy_count[limiting], window));
    end
  end

endmodule
