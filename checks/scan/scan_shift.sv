// ---------------------------------------------------------------------
// scan_shift.sv
// Pattern source and delayed compare of scan chains
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS     = 4,
  parameter int MAX_LENGTH = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN       = 64;
  localparam int REPORT_LIMIT = 10;

  int          lengths [CHAINS];
  bit          inverted [CHAINS];
  bit          sent [CHAINS][2 * MAX_LENGTH + MARGIN];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  logic [31:0] state [CHAINS];
  int          count;
  int          value;
  int          seed;
  int          longest;
  int          failed;
  int          first_failed;
  int          compared;

  initial begin
    scan_in = '0;

    // -----------------------------------------------------------------
    // Chain lengths from the netlist
    // -----------------------------------------------------------------
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, lengths[chain]);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h2545f491);
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // -----------------------------------------------------------------
    // Shift and compare
    // -----------------------------------------------------------------
    // Each falling edge first reads scan_out, which shows the state after
    // the last rising edge, and then drives the next bit. The bit read at
    // step n of a chain of length L is the one driven at step n - L.
    for (int step = 0; step < 2 * longest + MARGIN; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= lengths[chain] && step < 2 * lengths[chain] + MARGIN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][step - lengths[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d step %0d: scan_out %b, sent %b", chain, step, scan_out[chain],
                       sent[chain][step - lengths[chain]]);
            end
          end
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][step] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // -----------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------
    failed = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, lengths[chain],
               checked[chain], wrong[chain]);
      compared += checked[chain];
      if (wrong[chain] != 0 || checked[chain] < lengths[chain] + MARGIN) begin
        if (failed == 0) begin
          first_failed = chain;
        end
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL: %0d of %0d chains wrong, first chain %0d with %0d wrong bits",
               failed, CHAINS, first_failed, wrong[first_failed]);
      $error("SCAN FAIL");
    end else begin
      $display("scan shift: %0d chains, %0d bits compared, none wrong, PASS", CHAINS, compared);
    end
    $finish;
  end

endmodule
