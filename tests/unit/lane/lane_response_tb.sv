// ---------------------------------------------------------------------
// lane_response_tb.sv
// Stray history responses at the equalizer lane
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module lane_response_tb #(
  parameter int RE_SLOTS = 3
);

  import unit_bench::*;
  import lane_bench::*;

  // ------------------------------------------------------------------
  // Clock, reset and the lane
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  `include "lane_signals.svh"

  eq_lane #(.RE_SLOTS(RE_SLOTS)) dut (.*);

  // ------------------------------------------------------------------
  // Vectors and the expected history traffic
  // ------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    int          subcarrier;
    int          word;
    bit          second;
  } history_access;

  logic [72:0]   beats [$];
  logic [79:0]   results [$];
  logic [63:0]   expected [int];
  history_access reads [$];
  history_access writes [$];
  string         folder;
  string         stray_case;
  int            errors = 0;

  history_banks history = new();

  function automatic history_access access(int subcarrier, int word, bit second);
    history_access entry;

    entry.address    = {3'(subcarrier % 8), 9'(7 * (subcarrier / 8) + word)};
    entry.subcarrier = subcarrier;
    entry.word       = word;
    entry.second     = second;
    return entry;
  endfunction

  // Every slot reads and writes its own words in ascending order, and the
  // requests of the slots follow the dealing order.
  task automatic read_vectors();
    int        subcarrier;
    bit        dmrs;
    bit        second;

    read_beats({folder, "/lane_beats.hex"}, beats);
    read_words({folder, "/lane_memory.hex"}, 1, history.words);
    read_words({folder, "/lane_memory.hex"}, 2, expected);
    read_results({folder, "/lane_results.hex"}, results);

    foreach (beats[index]) begin
      if (beats[index][65:64] == 2'd0) begin
        subcarrier = int'(beats[index][9:0]);
        dmrs       = beats[index][66];
        second     = beats[index][67];
        if (!dmrs) begin
          for (int word = 0; word < 4; word++) begin
            reads.push_back(access(subcarrier, word, 1'b0));
          end
        end else if (second) begin
          for (int word = 0; word < 7; word++) begin
            reads.push_back(access(subcarrier, word, 1'b1));
          end
          for (int word = 0; word < 4; word++) begin
            writes.push_back(access(subcarrier, word, 1'b1));
          end
        end else begin
          for (int word = 4; word < 7; word++) begin
            writes.push_back(access(subcarrier, word, 1'b0));
          end
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Ports, driven and sampled on the falling edge
  // ------------------------------------------------------------------

  typedef enum {STRAY_WAIT, STRAY_HOLD, STRAY_TRAIL, STRAY_SENT} stray_step;

  int          cycle = 0;
  int          beat_index = 0;
  int          result_index = 0;
  int          read_index = 0;
  int          write_index = 0;
  bit          holding = 1'b0;
  bit          request_taken = 1'b0;
  stray_step   stray = STRAY_WAIT;
  int          stray_cycle = 0;
  int          stray_subcarrier = 0;
  int          stray_word = 0;
  int          hold_start = 0;
  logic [11:0] held_address = '0;

  task automatic check_read();
    if (read_index >= reads.size()) begin
      $error("read %0d of %03h not expected", read_index, hreq_addr);
      errors++;
    end else if (hreq_addr !== reads[read_index].address) begin
      $error("read %0d is of %03h, expected word %0d of subcarrier %0d at %03h", read_index, hreq_addr,
             reads[read_index].word, reads[read_index].subcarrier, reads[read_index].address);
      errors++;
    end
    read_index++;
  endtask

  task automatic check_write();
    history_access entry;

    if (write_index >= writes.size()) begin
      $error("write %0d of %03h not expected", write_index, hreq_addr);
      errors++;
    end else begin
      entry = writes[write_index];
      if (hreq_addr !== entry.address) begin
        $error("write %0d is to %03h, expected word %0d of subcarrier %0d at %03h", write_index, hreq_addr,
               entry.word, entry.subcarrier, entry.address);
        errors++;
      end else if (hreq_wdata !== expected[int'(entry.address)]) begin
        $error("word %0d of subcarrier %0d written as %h, expected %h", entry.word, entry.subcarrier,
               hreq_wdata, expected[int'(entry.address)]);
        errors++;
      end
    end
    write_index++;
  endtask

  // 1 while a symbol-10 slot has taken some of its reads but not all
  function automatic bit between_reads();
    return read_index < reads.size() && reads[read_index].second && reads[read_index].word != 0;
  endfunction

  function automatic void note_stray(string where);
    stray_cycle      = cycle;
    stray_subcarrier = reads[read_index].subcarrier;
    stray_word       = reads[read_index].word;
    $display("stray response at cycle %0d, before read of word %0d of subcarrier %0d, %s", cycle,
             stray_word, stray_subcarrier, where);
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // deal bus, keeping up
      sub_valid = offer_beat(beats, beat_index, holding, dmrs_busy, 0);
      if (sub_valid) begin
        sub_tag  = beats[beat_index][71:64];
        sub_data = beats[beat_index][63:0];
      end
      holding = sub_valid && !sub_ready;
      if (sub_valid && sub_ready) begin
        beat_index++;
      end

      // results
      res_ready = 1'b1;
      if (res_valid) begin
        if (result_wrong(results, result_index, res_tag, res_data)) begin
          errors++;
        end
        result_index++;
      end

      // Waiting case: word 3 of the first symbol-10 slot is held in the
      // request register until every earlier read has returned. The hold
      // is longer than the crossbar's 3 cycles of contention, because only
      // a response with no read outstanding is stray.
      if (stray_case == "waiting" && stray == STRAY_WAIT && hreq_valid && !hreq_write &&
          between_reads() && reads[read_index].word == 3) begin
        stray        = STRAY_HOLD;
        hold_start   = cycle;
        held_address = hreq_addr;
      end

      if ((stray == STRAY_HOLD || stray == STRAY_TRAIL) &&
          !(hreq_valid && !hreq_write && hreq_addr === held_address)) begin
        $error("the read of %03h changed before hreq_ready", held_address);
        errors++;
      end

      // Crossbar ingress register, empty again one cycle after each take
      hreq_ready    = !request_taken && stray != STRAY_HOLD && stray != STRAY_TRAIL;
      request_taken = hreq_valid && hreq_ready;
      if (stray == STRAY_TRAIL) begin
        stray = STRAY_SENT;
      end
      if (request_taken) begin
        if (hreq_write) begin
          check_write();
        end else begin
          check_read();
        end
        history.take(hreq_write, hreq_addr, hreq_wdata, cycle, 0);
      end

      // responses 5 edges after the take
      hrsp_valid = history.respond(cycle, hrsp_data);

      // One pulse of arbitrary data with no read of the lane outstanding
      if (!hrsp_valid && !history.busy()) begin
        if (stray_case == "between" && stray == STRAY_WAIT && hreq_valid && hreq_write &&
            between_reads()) begin
          note_stray($sformatf("while a write to %03h holds it back", hreq_addr));
          stray = STRAY_SENT;
        end else if (stray == STRAY_HOLD) begin
          note_stray($sformatf("while it waits for hreq_ready since cycle %0d", hold_start));
          stray = STRAY_TRAIL;
        end
        if (stray_cycle == cycle) begin
          hrsp_valid = 1'b1;
          hrsp_data  = {$urandom, $urandom};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence and checks
  // ------------------------------------------------------------------

  initial begin
    string stray_text;

    folder     = plusarg_text("vectors", "");
    stray_case = plusarg_text("case", "");
    if (stray_case != "between" && stray_case != "waiting") begin
      $fatal(1, "+case must be between or waiting, not '%s'", stray_case);
    end
    if (plusarg_number("slots", 0) != RE_SLOTS) begin
      $fatal(1, "+slots=%0d does not match RE_SLOTS %0d", plusarg_number("slots", 0), RE_SLOTS);
    end
    read_vectors();
    if (reads.size() == 0 || writes.size() == 0 || results.size() == 0) begin
      $fatal(1, "the vectors in %s hold no history traffic", folder);
    end

    repeat (4) @(negedge clk);
    if ({sub_ready, res_valid, hreq_valid, dmrs_busy} !== 4'b0000) begin
      $error("outputs are not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    while (beat_index < beats.size() || result_index < results.size() || read_index < reads.size() ||
           write_index < writes.size() || dmrs_busy || history.busy()) begin
      @(negedge clk);
      if (cycle > 20000) begin
        $error("timeout at beat %0d, read %0d, write %0d and result %0d", beat_index, read_index,
               write_index, result_index);
        errors++;
        break;
      end
    end
    repeat (20) @(negedge clk);

    stray_text = $sformatf("stray before word %0d of subcarrier %0d", stray_word, stray_subcarrier);
    if (stray != STRAY_SENT) begin
      $error("no stray response was sent");
      errors++;
      stray_text = "no stray";
    end
    $display("RE_SLOTS %0d, %s, %0d reads, %0d writes, %0d results, %0d cycles", RE_SLOTS, stray_text,
             read_index, write_index, result_index, cycle);
    finish_bench(errors == 0);
  end

endmodule
