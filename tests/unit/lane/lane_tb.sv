// ---------------------------------------------------------------------
// lane_tb.sv
// Unit testbench of the equalizer lane
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module lane_tb;

  import unit_bench::*;
  import lane_bench::*;

  // ------------------------------------------------------------------
  // Clock, reset and the lane
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  `include "lane_signals.svh"

  eq_lane dut (.*);

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------

  logic [72:0] beats [$];
  logic [79:0] results [$];
  logic [63:0] expected [int];
  string       folder;
  int          stall_percent;
  int          ready_percent;
  int          hist_ready_percent;
  int          contention;
  int          errors = 0;

  history_banks history = new();

  task automatic read_vectors();
    read_beats({folder, "/lane_beats.hex"}, beats);
    read_words({folder, "/lane_memory.hex"}, 1, history.words);
    read_words({folder, "/lane_memory.hex"}, 2, expected);
    read_results({folder, "/lane_results.hex"}, results);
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

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // deal bus
      sub_valid = offer_beat(beats, beat_index, holding, dmrs_busy, stall_percent);
      if (sub_valid) begin
        sub_tag  = beats[beat_index][71:64];
        sub_data = beats[beat_index][63:0];
      end
      holding = sub_valid && !sub_ready;
      if (sub_valid && sub_ready) begin
        beat_index++;
      end

      // results
      res_ready = $urandom_range(99) < ready_percent;
      if (res_valid && res_ready) begin
        if (result_wrong(results, result_index, res_tag, res_data)) begin
          errors++;
        end
        result_index++;
      end

      // history banks
      hreq_ready = $urandom_range(99) < hist_ready_percent;
      if (hreq_valid && hreq_ready) begin
        history.take(hreq_write, hreq_addr, hreq_wdata, cycle, contention);
      end
      hrsp_valid = history.respond(cycle, hrsp_data);
    end
  end

  // ------------------------------------------------------------------
  // Sequence and checks
  // ------------------------------------------------------------------

  initial begin
    folder             = plusarg_text("vectors", "tests/cases/lane_unit");
    stall_percent      = plusarg_number("stall", 30);
    ready_percent      = plusarg_number("ready", 60);
    hist_ready_percent = plusarg_number("hready", 70);
    contention         = plusarg_number("contention", 3);
    read_vectors();

    repeat (4) @(negedge clk);
    if ({sub_ready, res_valid, hreq_valid, dmrs_busy} !== 4'b0000) begin
      $error("outputs are not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    while (beat_index < beats.size() || result_index < results.size() || dmrs_busy || history.busy()) begin
      @(negedge clk);
      if (cycle > 100000) begin
        $error("timeout at beat %0d and result %0d", beat_index, result_index);
        errors++;
        break;
      end
    end
    repeat (20) @(negedge clk);

    foreach (expected[key]) begin
      if (history.words[key] !== expected[key]) begin
        $error("history word %03h is %h, expected %h", key, history.words[key], expected[key]);
        errors++;
      end
    end
    $display("%0d beats, %0d results, %0d cycles", beat_index, result_index, cycle);
    finish_bench(errors == 0 && results.size() > 0);
  end

endmodule
