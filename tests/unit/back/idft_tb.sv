// ---------------------------------------------------------------------
// idft_tb.sv
// IDFT unit bench against the bit-exact model
// ---------------------------------------------------------------------

module idft_tb;

  localparam int JOB_WORDS = 289;
  localparam int JOBS      = 30;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid;
  logic         job_ready;
  logic [35:0]  job_record;
  logic         job_done;
  logic         buf_enable;
  logic         buf_write;
  logic [7:0]   buf_addr;
  logic [31:0]  buf_wdata;
  logic [31:0]  buf_rdata;
  logic         sym_valid;
  logic         sym_ready;
  logic [35:0]  sym_record;
  logic         pt_valid;
  logic         pt_ready;
  logic [31:0]  pt_data;
  logic [6:0]   pt_index;
  logic         pt_user;
  logic [3:0]   pt_exp;
  logic         pt_last;

  logic [63:0]  vectors [JOBS*JOB_WORDS];
  logic [31:0]  memory [256];
  logic [31:0]  sram_out;
  int           errors = 0;
  int           job = 0;
  int           point = 0;
  int           start_cycle = 0;
  int           cycle = 0;
  int           done_count = 0;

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
    if (job_done) begin
      done_count <= done_count + 1;
    end
    if (cycle > 200000) begin
      $display("FAIL idft_tb stopped at job %0d point %0d", job, point);
      $finish;
    end
  end

  // Combiner side
  always_ff @(posedge clk) begin
    sym_ready <= sym_valid & ~sym_ready;
    pt_ready  <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pt_valid) begin
      logic [63:0] want;
      logic [43:0] got;
      want = vectors[job*JOB_WORDS + 145 + point];
      got  = {pt_user, pt_index, pt_exp, pt_data};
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

  initial begin
    $readmemh("idft_vectors.hex", vectors);
    job_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (job = 0; job < JOBS; job++) begin
      for (int word = 0; word < 144; word++) begin
        memory[word] = vectors[job*JOB_WORDS + 1 + word][31:0];
      end
      point = 0;
      @(posedge clk);
      job_record <= vectors[job*JOB_WORDS][35:0];
      job_valid  <= 1'b1;
      @(posedge clk);
      while (!job_ready) @(posedge clk);
      start_cycle = cycle;
      job_valid <= 1'b0;
      @(posedge clk);
      while (done_count <= job) @(posedge clk);
    end
    if (errors == 0) begin
      $display("PASS idft_tb %0d jobs", JOBS);
    end else begin
      $display("FAIL idft_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
