// ---------------------------------------------------------------------
// xbar_tb.sv
// Unit bench of the history crossbar and banks
// ---------------------------------------------------------------------

module xbar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [3:0]       hreq_valid;
  logic [3:0]       hreq_ready;
  logic [3:0]       hreq_write;
  logic [3:0][11:0] hreq_addr;
  logic [3:0][63:0] hreq_wdata;
  logic [3:0]       hrsp_valid;
  logic [3:0][63:0] hrsp_data;
  logic [7:0]       bank_valid;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;
  logic             xbar_empty;

  cap_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_write (hreq_write),
    .hreq_addr  (hreq_addr),
    .hreq_wdata (hreq_wdata),
    .hrsp_valid (hrsp_valid),
    .hrsp_data  (hrsp_data),
    .bank_valid (bank_valid),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .xbar_empty (xbar_empty)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cap_hist_bank u_hist_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (bank_valid[b]),
      .req_write (bank_write[b]),
      .req_addr  (bank_addr[b]),
      .req_wdata (bank_wdata[b]),
      .rsp_data  (bank_rdata[b])
    );
  end

  // ===================================================================
  // Scoreboard
  // ===================================================================

  int unsigned cycle;
  int unsigned errors;
  int unsigned reads_checked;
  int unsigned max_latency;
  int unsigned max_wait;
  int unsigned lane_responses [4];
  int unsigned last_latency   [4];

  logic [63:0] memory [8][512];
  logic [7:0]  known  [8][512];

  // Per-lane queues of accepted requests: accept cycle, and the expected
  // data once the request is granted.
  int unsigned accept_cycle [4][$];
  logic [63:0] expect_data  [4][$];
  int unsigned grant_cycle  [4][$];
  logic        expect_known [4][$];
  int unsigned pending_read [4][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Accepts and grants are sampled before the edge updates anything.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (hreq_valid[lane] && hreq_ready[lane]) begin
          pending_read[lane].push_back(cycle);
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_valid[bank]) begin
          int lane;
          lane = -1;
          for (int l = 0; l < 4; l++) begin
            if (u_xbar.bank_grant[bank][l]) lane = l;
          end
          if (lane < 0) begin
            $error("bank %0d valid without grant", bank);
            errors++;
          end else begin
            int unsigned accepted;
            accepted = pending_read[lane].pop_front();
            if (cycle - accepted - 1 > max_wait) max_wait = cycle - accepted - 1;
            if (cycle - accepted - 1 > 3) begin
              $error("lane %0d waited %0d cycles at bank %0d", lane, cycle - accepted - 1, bank);
              errors++;
            end
            if (bank_write[bank]) begin
              memory[bank][bank_addr[bank]] = bank_wdata[bank];
              known[bank][bank_addr[bank]]  = 1;
            end else begin
              accept_cycle[lane].push_back(accepted);
              expect_data[lane].push_back(memory[bank][bank_addr[bank]]);
              expect_known[lane].push_back(known[bank][bank_addr[bank]]);
              grant_cycle[lane].push_back(cycle);
            end
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (hrsp_valid[lane]) begin
          if (accept_cycle[lane].size() == 0) begin
            $error("lane %0d response without read", lane);
            errors++;
          end else begin
            int unsigned accepted;
            int unsigned granted;
            logic [63:0] data;
            logic        valid_data;
            accepted   = accept_cycle[lane].pop_front();
            granted    = grant_cycle[lane].pop_front();
            data       = expect_data[lane].pop_front();
            valid_data = expect_known[lane].pop_front();
            if (cycle - accepted > max_latency) max_latency = cycle - accepted;
            last_latency[lane] = cycle - accepted;
            lane_responses[lane]++;
            if (cycle - granted != 4) begin
              $error("lane %0d response %0d cycles after grant", lane, cycle - granted);
              errors++;
            end
            if (valid_data && hrsp_data[lane] !== data) begin
              $error("lane %0d read %h, expected %h", lane, hrsp_data[lane], data);
              errors++;
            end
            reads_checked++;
          end
        end
      end
    end
  end

  // ===================================================================
  // Lane drivers
  // ===================================================================

  // Requests are driven and ready is sampled at the falling edge, so the
  // bench has no race with the rising edge that moves a request.
  task automatic issue(input int lane, input logic write, input int bank, input int word,
                       input logic [63:0] data);
    @(negedge clk);
    hreq_valid[lane] = 1'b1;
    hreq_write[lane] = write;
    hreq_addr[lane]  = {3'(bank), 9'(word)};
    hreq_wdata[lane] = data;
    while (!hreq_ready[lane]) @(negedge clk);
    @(posedge clk);
    #1;
    hreq_valid[lane] = 1'b0;
  endtask

  task automatic wait_idle();
    repeat (12) @(posedge clk);
  endtask

  // Single read from one lane, with the latency taken from the scoreboard.
  task automatic single_read(input int lane, input int bank, input int word, output int latency);
    int unsigned responses;
    responses = lane_responses[lane];
    issue(lane, 1'b0, bank, word, 64'd0);
    while (lane_responses[lane] == responses) @(negedge clk);
    latency = last_latency[lane];
  endtask

  // Bank 0 is drawn more often than the others to force contention.
  task automatic random_lane(input int lane, input int rounds);
    for (int n = 0; n < rounds; n++) begin
      int bank;
      int word;
      bank = $urandom_range(0, 7);
      if ($urandom_range(0, 3) == 0) bank = 0;
      word = $urandom_range(0, 15);
      if ($urandom_range(0, 2) == 0) begin
        issue(lane, 1'b1, bank, word, {$urandom, $urandom});
      end else begin
        issue(lane, 1'b0, bank, word, 64'd0);
      end
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  initial begin
    int latency;
    hreq_valid = '0;
    hreq_write = '0;
    hreq_addr  = '0;
    hreq_wdata = '0;
    errors     = 0;
    cycle      = 0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 512; w++) begin
        known[b][w] = 0;
      end
    end

    // Ready stays low through reset and its first cycle.
    repeat (4) @(posedge clk);
    if (hreq_ready !== 4'b0000) begin
      $error("hreq_ready %b during reset", hreq_ready);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (hreq_ready !== 4'b1111) begin
      $error("hreq_ready %b after the first edge out of reset", hreq_ready);
      errors++;
    end

    // Latency for every lane and bank
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        issue(lane, 1'b1, bank, 7 * lane + bank, {32'(lane), 32'(bank)});
        single_read(lane, bank, 7 * lane + bank, latency);
        if (latency != 5) begin
          $error("lane %0d bank %0d latency %0d", lane, bank, latency);
          errors++;
        end
        wait_idle();
      end
    end
    $display("latency: 32 lane and bank pairs read in 5 cycles");

    // All four lanes on one bank in the same cycle
    for (int bank = 0; bank < 8; bank++) begin
      fork
        begin issue(0, 1'b0, bank, 1, 64'd0); end
        begin issue(1, 1'b0, bank, 2, 64'd0); end
        begin issue(2, 1'b0, bank, 3, 64'd0); end
        begin issue(3, 1'b0, bank, 4, 64'd0); end
      join
      wait_idle();
    end

    // Write and read of one word in one cycle from two lanes
    for (int lane = 0; lane < 4; lane++) begin
      fork
        begin issue(lane, 1'b1, 5, 100, 64'hfeed_0000_0000_0000 + 64'(lane)); end
        begin issue((lane + 1) % 4, 1'b0, 5, 100, 64'd0); end
      join
      wait_idle();
    end

    // Random traffic on every lane
    fork
      random_lane(0, 4000);
      random_lane(1, 4000);
      random_lane(2, 4000);
      random_lane(3, 4000);
    join
    wait_idle();

    for (int lane = 0; lane < 4; lane++) begin
      if (accept_cycle[lane].size() != 0) begin
        $error("lane %0d has %0d reads without response", lane, accept_cycle[lane].size());
        errors++;
      end
    end
    if (!xbar_empty) begin
      $error("crossbar not empty at the end");
      errors++;
    end
    $display("reads checked %0d, longest latency %0d, longest wait %0d", reads_checked, max_latency, max_wait);
    if (errors == 0) begin
      $display("xbar_tb: 1 passed, 0 failed");
    end else begin
      $display("xbar_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("xbar_tb failed");
    end
    $finish;
  end

endmodule
