// ---------------------------------------------------------------------
// idft_tb.sv
// IDFT unit bench against the bit-exact model
// ---------------------------------------------------------------------

module idft_tb;

  localparam int JOB_WORDS = 289;
  localparam int JOBS      = 30;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  `include "idft_signals.svh"

  logic [63:0]  vectors [JOBS*JOB_WORDS];
  logic [31:0]  memory [256];
  logic [31:0]  sram_out;
  int           errors = 0;
  int           job = 0;
  int           point = 0;
  int           start_cycle = 0;
  int           cycle = 0;
  int           done_count = 0;
  int           stall_limit = 0;
  int           reset_test = 0;
  int           cut_at = 0;
  int           accepted = 0;
  int           accepted_before = 0;
  logic         quiet = 1'b0;
  int           sym_wait = 0;
  int           ready_wait = 0;
  logic         announced = 1'b0;
  int           last_point = -100;
  int           word_time [2][18];

  always #5 clk = ~clk;

  cap_idft dut (.*);

  // Buffer with the collector's read latency
  always_ff @(posedge clk) begin
    if (buf_enable && buf_write) begin
      memory[buf_addr] <= buf_wdata;
    end
    if (buf_enable && !buf_write) begin
      sram_out <= memory[buf_addr];
    end
    buf_rdata <= sram_out;
    cycle <= cycle + 1;
    if (job_valid && job_ready) begin
      start_cycle <= cycle;
      accepted    <= accepted + 1;
    end
    if (job_done) begin
      done_count <= done_count + 1;
    end
    if (buf_enable && (job_record[35] || buf_addr >= 8'd144 || quiet)) begin
      errors++;
      $display("job %0d: buffer access at %0d", job, buf_addr);
    end
    if ((job_done || sym_valid) && quiet) begin
      errors++;
      $display("job %0d: release or announcement after reset", job);
    end
    if (cycle > 400000) begin
      $display("FAIL idft_tb stopped at job %0d point %0d", job, point);
      $finish;
    end
  end

  // Combiner side, which may take the announcement and prepare its bank
  // late when +stall is given
  always_ff @(posedge clk) begin
    sym_ready <= 1'b0;
    if (!rst_n) begin
      announced  <= 1'b0;
      sym_wait   <= 0;
      ready_wait <= 0;
      pt_ready   <= (stall_limit == 0);
    end else begin
      if (sym_valid && !sym_ready && !announced) begin
        if (sym_wait == 0) begin
          sym_ready  <= 1'b1;
          announced  <= 1'b1;
          ready_wait <= (stall_limit == 0) ? 0 : $urandom_range(stall_limit);
        end else begin
          sym_wait <= sym_wait - 1;
        end
      end
      if (announced && !pt_ready) begin
        if (ready_wait == 0) begin
          pt_ready <= 1'b1;
        end else begin
          ready_wait <= ready_wait - 1;
        end
      end
      if (pt_valid && pt_last) begin
        announced <= 1'b0;
        pt_ready  <= (stall_limit == 0);
        sym_wait  <= (stall_limit == 0) ? 0 : $urandom_range(20);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_valid) begin
      logic [63:0] want;
      logic [43:0] got;
      want = vectors[job*JOB_WORDS + 145 + point];
      got  = {pt_user, pt_index, pt_exp, pt_data};

      if (quiet) begin
        errors++;
        $display("job %0d: point after reset", job);
      end

      // Pace of the combiner
      if (cycle - last_point < 2) begin
        errors++;
        $display("job %0d point %0d: %0d cycles after the last point", job, point, cycle - last_point);
      end
      if (cycle - word_time[pt_user][pt_index / 4] < 6) begin
        errors++;
        $display("job %0d point %0d: %0d cycles after a point of the same word", job, point,
                 cycle - word_time[pt_user][pt_index / 4]);
      end
      last_point = cycle;
      word_time[pt_user][pt_index / 4] = cycle;

      if (got != want[43:0]) begin
        errors++;
        if (errors < 20) begin
          $display("job %0d point %0d: got %h want %h", job, point, got, want[43:0]);
        end
      end
      point++;
      if (pt_last) begin
        if (point != 2 * 12 * int'(job_record[17:15])) begin
          errors++;
          $display("job %0d: pt_last after %0d points", job, point);
        end
        $display("job %0d N=%0d invalid=%0d cycles=%0d", job, 12 * job_record[17:15],
                 job_record[35], cycle - start_cycle);
      end
    end
  end

  // Buffer words of the job, then the job offered until it is taken
  task automatic offer_job();
    for (int word = 0; word < 144; word++) begin
      memory[word] = vectors[job*JOB_WORDS + 1 + word][31:0];
    end
    point      = 0;
    last_point = -100;
    for (int user = 0; user < 2; user++) begin
      for (int word = 0; word < 18; word++) begin
        word_time[user][word] = -100;
      end
    end
    @(posedge clk);
    job_record      <= vectors[job*JOB_WORDS][35:0];
    job_valid       <= 1'b1;
    accepted_before = accepted;
    while (accepted == accepted_before) @(posedge clk);
    job_valid <= 1'b0;
  endtask

  initial begin
    $readmemh("idft_vectors.hex", vectors);
    if ($value$plusargs("stall=%d", stall_limit)) begin
      $display("combiner stalls up to %0d cycles", stall_limit);
    end
    if ($test$plusargs("reset")) begin
      reset_test = 1;
      $display("every third job is first cut by a reset");
    end
    job_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (job = 0; job < JOBS; job++) begin
      // A reset at a random cycle of the job, after which nothing may
      // leave until the job is offered again
      if (reset_test != 0 && job % 3 == 1) begin
        offer_job();
        cut_at = $urandom_range(vectors[job*JOB_WORDS][35] ? 25 * job_record[17:15] + 100
                                                           : 90 * job_record[17:15] + 20, 1);
        repeat (cut_at) @(posedge clk);
        rst_n <= 1'b0;
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        quiet = 1'b1;
        repeat (700) @(posedge clk);
        quiet = 1'b0;
        if (!job_ready) begin
          errors++;
          $display("job %0d: not ready after reset", job);
        end
      end

      offer_job();
      while (done_count <= job) @(posedge clk);
    end
    if (done_count != JOBS) begin
      errors++;
      $display("%0d buffer releases for %0d jobs", done_count, JOBS);
    end
    if (errors == 0) begin
      $display("PASS idft_tb %0d jobs", JOBS);
    end else begin
      $display("FAIL idft_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
