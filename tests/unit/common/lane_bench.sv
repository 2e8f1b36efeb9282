// ---------------------------------------------------------------------
// lane_bench.sv
// Deal vectors and history banks of the lane benches
// ---------------------------------------------------------------------

`timescale 1ns/1ps

package lane_bench;

  import unit_bench::*;

  // ------------------------------------------------------------------
  // Vector files
  // ------------------------------------------------------------------

  // Each beat is held as {fence, tag, word}.
  function automatic void read_beats(string path, ref logic [72:0] beats [$]);
    hex_fields rows [$];

    read_hex(path, 3, rows);
    beats.delete();
    foreach (rows[index]) begin
      beats.push_back({rows[index][0][0], rows[index][1][7:0], rows[index][2][63:0]});
    end
  endfunction

  // A memory line holds an address, the word before the run (column 1)
  // and the word after it (column 2).
  function automatic void read_words(string path, int column, ref logic [63:0] words [int]);
    hex_fields rows [$];

    read_hex(path, 3, rows);
    words.delete();
    foreach (rows[index]) begin
      words[int'(rows[index][0])] = rows[index][column][63:0];
    end
  endfunction

  // Each result is held as {tag, data}.
  function automatic void read_results(string path, ref logic [79:0] results [$]);
    hex_fields rows [$];

    read_hex(path, 2, rows);
    results.delete();
    foreach (rows[index]) begin
      results.push_back({rows[index][0][15:0], rows[index][1][63:0]});
    end
  endfunction

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  // 1 when the result taken at the port is not the next one expected
  function automatic bit result_wrong(ref logic [79:0] results [$], input int index,
                                      input logic [15:0] tag, input logic [63:0] data);
    if (index >= results.size()) begin
      $error("result %0d not expected", index);
      return 1'b1;
    end
    if ({tag, data} !== results[index]) begin
      $error("result %0d is %h %h, expected %h", index, tag, data, results[index]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Deal bus
  // ------------------------------------------------------------------

  // A beat that waits for sub_ready stays offered. A new beat is offered
  // at the stall rate, and a fenced one only while dmrs_busy is low.
  function automatic bit offer_beat(ref logic [72:0] beats [$], input int index, input bit holding,
                                    input logic dmrs_busy, input int stall_percent);
    if (index >= beats.size()) begin
      return 1'b0;
    end
    return holding || (!(beats[index][72] && dmrs_busy) && $urandom_range(99) >= stall_percent);
  endfunction

  // ------------------------------------------------------------------
  // History banks
  // ------------------------------------------------------------------

  // Reads return in order, 5 to 5 + contention cycles after they are
  // taken, and never two in one cycle.
  class history_banks;
    logic [63:0] words [int];
    longint      due [$];
    logic [63:0] read_data [$];
    longint      last_due = 0;

    function void take(logic write, logic [11:0] address, logic [63:0] data, longint cycle,
                       int contention);
      longint when;

      if (write) begin
        words[int'(address)] = data;
        return;
      end
      when = cycle + 5 + $urandom_range(contention);
      if (when <= last_due) begin
        when = last_due + 1;
      end
      last_due = when;
      due.push_back(when);
      read_data.push_back(words.exists(int'(address)) ? words[int'(address)] : 64'd0);
    endfunction

    // 1 when a read returns in this cycle, with its word in data
    function bit respond(longint cycle, inout logic [63:0] data);
      if (due.size() == 0 || due[0] != cycle) begin
        return 1'b0;
      end
      data = read_data.pop_front();
      void'(due.pop_front());
      return 1'b1;
    endfunction

    function bit busy();
      return due.size() > 0;
    endfunction

    // reads in flight are lost in a reset
    function void drop();
      due.delete();
      read_data.delete();
      last_due = 0;
    endfunction
  endclass

endpackage
