// ---------------------------------------------------------------------
// capelin_gating_tb.sv
// Gated top level against the top level of release 1.0
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module capelin_gating_tb;

  import unit_bench::*;

  localparam int DRAIN_CYCLES = 400;
  localparam int STALL_CYCLES = 40000;

  // stream operations of the case files
  localparam logic [2:0] OPERATION_BEAT   = 3'd0;
  localparam logic [2:0] OPERATION_IDLE   = 3'd1;
  localparam logic [2:0] OPERATION_RESET  = 3'd2;
  localparam logic [2:0] OPERATION_HOLD   = 3'd3;
  localparam logic [2:0] OPERATION_HEADER = 3'd4;
  localparam logic [2:0] OPERATION_END    = 3'd7;

  // ------------------------------------------------------------------
  // Clock and both designs
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_kind = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [191:0] in_data = '0;
  logic         out_ready = 1'b0;

  logic         in_ready;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [3:0]   out_user;
  logic [3:0]   out_scale;
  logic         out_first;
  logic         out_last;

  capelin dut (.*);

  logic         reference_in_ready;
  logic [7:0]   reference_scan_out;
  logic         reference_out_valid;
  logic [63:0]  reference_out_data;
  logic [3:0]   reference_out_user;
  logic [3:0]   reference_out_scale;
  logic         reference_out_first;
  logic         reference_out_last;

  release_capelin reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out),
    .in_valid  (in_valid),
    .in_ready  (reference_in_ready),
    .in_kind   (in_kind),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (reference_out_valid),
    .out_ready (out_ready),
    .out_data  (reference_out_data),
    .out_user  (reference_out_user),
    .out_scale (reference_out_scale),
    .out_first (reference_out_first),
    .out_last  (reference_out_last)
  );

  // every output, valid or not
  localparam int OUTPUT_BITS = 1 + 8 + 1 + 64 + 4 + 4 + 1 + 1;

  logic [OUTPUT_BITS-1:0] outputs;
  logic [OUTPUT_BITS-1:0] expected;

  assign outputs  = {in_ready, scan_out, out_valid, out_data, out_user, out_scale, out_first, out_last};
  assign expected = {reference_in_ready, reference_scan_out, reference_out_valid, reference_out_data,
                     reference_out_user, reference_out_scale, reference_out_first, reference_out_last};

  logic comparing = 1'b0;

  output_compare #(
    .WIDTH (OUTPUT_BITS)
  ) u_compare (.*);

  // ------------------------------------------------------------------
  // Case file
  // ------------------------------------------------------------------

  logic [199:0] events [$];
  string        cases;
  string        name;
  int           in_stall_percent;
  int           out_stall_percent;

  task automatic read_case();
    hex_fields rows [$];

    read_hex({cases, "/", name, "/in.hex"}, 1, rows);
    foreach (rows[index]) begin
      events.push_back(rows[index][0]);
    end
    if (events.size() == 0 || events[0][199:197] != OPERATION_HEADER) begin
      $fatal(1, "%s/%s/in.hex has no header", cases, name);
    end
    in_stall_percent  = events[0][39:32];
    out_stall_percent = events[0][47:40];
  endtask

  // ------------------------------------------------------------------
  // Ports, driven on the falling edge
  // ------------------------------------------------------------------

  // Inputs carry noise whenever in_valid is low, so that a register
  // loading outside its enable shows at the outputs.
  bit     streaming = 1'b0;
  int     cycle = 0;
  int     errors = 0;
  int     beats = 0;
  int     results = 0;
  int     hold_cycles = 0;
  int     progress = 0;
  bit     offered = 1'b0;
  logic [199:0] current;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // output side, held low while the case asks
      if (hold_cycles > 0) begin
        hold_cycles--;
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(99) >= out_stall_percent;
      end
      if (out_valid && out_ready) begin
        results++;
        progress = cycle;
      end

      // input side
      if (streaming && (offered || $urandom_range(99) >= in_stall_percent)) begin
        in_valid = 1'b1;
        in_kind  = current[193:192];
        in_first = current[194];
        in_last  = current[195];
        in_data  = current[191:0];
      end else begin
        in_valid = 1'b0;
        in_kind  = 2'($urandom);
        in_first = 1'($urandom);
        in_last  = 1'($urandom);
        in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      offered = in_valid && !in_ready;
      if (in_valid && in_ready) begin
        streaming = 1'b0;
        beats++;
        progress = cycle;
      end
      scan_in = 8'($urandom);
    end
  end

  // ------------------------------------------------------------------
  // Stream operations
  // ------------------------------------------------------------------

  // The reset falls between edges and holds for the case's count of
  // cycles, and a beat in progress is dropped.
  task automatic reset_designs(int cycles);
    @(negedge clk);
    #1.3;
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    streaming = 1'b0;
    offered   = 1'b0;
    repeat (cycles) @(negedge clk);
    comparing = 1'b1;
    #3.0;
    rst_n = 1'b1;
  endtask

  task automatic play();
    int          quiet;
    logic [2:0]  operation;

    for (int index = 1; index < events.size(); index++) begin
      operation = events[index][199:197];
      case (operation)
        OPERATION_BEAT: begin
          current   = events[index];
          streaming = 1'b1;
          while (streaming && cycle - progress < STALL_CYCLES) begin
            @(negedge clk);
          end
          if (streaming) begin
            $error("case %s: no beat taken and no result for %0d cycles, at event %0d", name,
                   STALL_CYCLES, index);
            errors++;
            break;
          end
        end
        OPERATION_IDLE: begin
          repeat (int'(events[index][31:0])) @(negedge clk);
        end
        OPERATION_HOLD: begin
          hold_cycles = int'(events[index][31:0]);
        end
        OPERATION_RESET: begin
          reset_designs(int'(events[index][31:0]));
        end
        OPERATION_END: begin
          break;
        end
        default: begin
          $error("event %0d has operation %0d", index, operation);
          errors++;
        end
      endcase
    end

    // drain until the output stays quiet
    quiet = 0;
    while (quiet < DRAIN_CYCLES && cycle - progress < STALL_CYCLES) begin
      @(negedge clk);
      quiet = out_valid ? 0 : quiet + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    cases = plusarg_text("cases", "tests/cases");
    name  = plusarg_text("case", "reset");
    void'($urandom(plusarg_number("seed", 1)));
    read_case();

    reset_designs(4);
    play();

    $display("case %s: %0d cycles compared, %0d beats, %0d results, %0d differ",
             name, u_compare.compared, beats, results, u_compare.differ);
    finish_bench(errors == 0 && u_compare.differ == 0 && results > 0);
  end

endmodule
