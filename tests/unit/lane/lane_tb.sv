// ---------------------------------------------------------------------
// lane_tb.sv
// Unit testbench of the equalizer lane
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module lane_tb;

  // ------------------------------------------------------------------
  // Clock, reset and the lane
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        sub_valid = 1'b0;
  logic        sub_ready;
  logic [63:0] sub_data = '0;
  logic [7:0]  sub_tag = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [15:0] res_tag;
  logic        hreq_valid;
  logic        hreq_ready = 1'b0;
  logic        hreq_write;
  logic [11:0] hreq_addr;
  logic [63:0] hreq_wdata;
  logic        hrsp_valid = 1'b0;
  logic [63:0] hrsp_data = '0;
  logic        dmrs_busy;
  logic [3:0]  scan_out;

  eq_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .sub_valid  (sub_valid),
    .sub_ready  (sub_ready),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_write (hreq_write),
    .hreq_addr  (hreq_addr),
    .hreq_wdata (hreq_wdata),
    .hrsp_valid (hrsp_valid),
    .hrsp_data  (hrsp_data),
    .dmrs_busy  (dmrs_busy)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [72:0] beats [$];
  logic [79:0] results [$];
  logic [63:0] memory [int];
  logic [63:0] expected [int];
  string       folder;
  int          stall_percent;
  int          ready_percent;
  int          hist_ready_percent;
  int          contention;
  int          errors = 0;

  function automatic int open_vectors(string name);
    int file;
    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      $error("cannot read %s", name);
    end
    return file;
  endfunction

  task automatic read_vectors();
    int    file;
    string line;
    int    fence;
    int    tag;
    int    key;
    logic [63:0] first;
    logic [63:0] second;

    file = open_vectors("lane_beats.hex");
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/" && $sscanf(line, "%h %h %h", fence, tag, first) == 3) begin
        beats.push_back({fence[0], tag[7:0], first});
      end
    end
    $fclose(file);

    file = open_vectors("lane_memory.hex");
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/" && $sscanf(line, "%h %h %h", key, first, second) == 3) begin
        memory[key]   = first;
        expected[key] = second;
      end
    end
    $fclose(file);

    file = open_vectors("lane_results.hex");
    while ($fgets(line, file) > 0) begin
      if (line[0] != "/" && $sscanf(line, "%h %h", tag, first) == 2) begin
        results.push_back({tag[15:0], first});
      end
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------
  // Ports, driven and sampled on the falling edge
  // ------------------------------------------------------------------

  // Valid and ready are both registers or bench signals, so their values
  // at the falling edge are those of the next rising edge.
  int          cycle = 0;
  int          beat_index = 0;
  int          result_index = 0;
  bit          holding = 1'b0;
  longint      due [$];
  logic [63:0] read_data [$];
  longint      last_due = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // deal bus
      sub_valid = 1'b0;
      if (beat_index < beats.size()) begin
        if (holding || (!(beats[beat_index][72] && dmrs_busy) && $urandom_range(99) >= stall_percent)) begin
          sub_valid = 1'b1;
          sub_tag   = beats[beat_index][71:64];
          sub_data  = beats[beat_index][63:0];
        end
      end
      holding = sub_valid && !sub_ready;
      if (sub_valid && sub_ready) begin
        beat_index++;
      end

      // results
      res_ready = $urandom_range(99) < ready_percent;
      if (res_valid && res_ready) begin
        if (result_index >= results.size()) begin
          $error("result %0d not expected", result_index);
          errors++;
        end else if ({res_tag, res_data} !== results[result_index]) begin
          $error("result %0d is %h %h, expected %h", result_index, res_tag, res_data, results[result_index]);
          errors++;
        end
        result_index++;
      end

      // history banks, in order and with contention
      hreq_ready = $urandom_range(99) < hist_ready_percent;
      if (hreq_valid && hreq_ready) begin
        if (hreq_write) begin
          memory[int'(hreq_addr)] = hreq_wdata;
        end else begin
          longint when;
          when = cycle + 5 + $urandom_range(contention);
          if (when <= last_due) begin
            when = last_due + 1;
          end
          last_due = when;
          due.push_back(when);
          read_data.push_back(memory.exists(int'(hreq_addr)) ? memory[int'(hreq_addr)] : 64'd0);
        end
      end
      hrsp_valid = 1'b0;
      if (due.size() > 0 && due[0] == cycle) begin
        hrsp_valid = 1'b1;
        hrsp_data  = read_data.pop_front();
        void'(due.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence and checks
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/lane_unit";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 60;
    end
    if (!$value$plusargs("hready=%d", hist_ready_percent)) begin
      hist_ready_percent = 70;
    end
    if (!$value$plusargs("contention=%d", contention)) begin
      contention = 3;
    end
    read_vectors();

    repeat (4) @(negedge clk);
    if ({sub_ready, res_valid, hreq_valid, dmrs_busy} !== 4'b0000) begin
      $error("outputs are not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    while (beat_index < beats.size() || result_index < results.size() || dmrs_busy || due.size() > 0) begin
      @(negedge clk);
      if (cycle > 100000) begin
        $error("timeout at beat %0d and result %0d", beat_index, result_index);
        errors++;
        break;
      end
    end
    repeat (20) @(negedge clk);

    foreach (expected[key]) begin
      if (memory[key] !== expected[key]) begin
        $error("history word %03h is %h, expected %h", key, memory[key], expected[key]);
        errors++;
      end
    end
    $display("%0d beats, %0d results, %0d cycles", beat_index, result_index, cycle);
    if (errors == 0 && results.size() > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
