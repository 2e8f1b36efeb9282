// ---------------------------------------------------------------------
// back_tb.sv
// Output side bench against the bit-exact models
// ---------------------------------------------------------------------

module back_tb;

  localparam int MAX_LINES = 20000;
  localparam int MAX_BEATS = 10000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;

  logic [3:0]    lane_res_valid;
  logic [3:0]    lane_res_ready;
  logic [255:0]  lane_res_data;
  logic [63:0]   lane_res_tag;
  logic          rec_valid;
  logic          rec_ready;
  logic [35:0]   rec_data;
  `include "idft_signals.svh"
  logic [7:0]    bank_req_valid;
  logic [7:0]    bank_req_write;
  logic [71:0]   bank_req_addr;
  logic [511:0]  bank_req_wdata;
  logic [7:0]    bank_rsp_valid;
  logic [511:0]  bank_rsp_data;
  logic          beat_valid;
  logic          beat_ready;
  logic [63:0]   beat_data;
  logic [3:0]    beat_user;
  logic [3:0]    beat_scale;
  logic          beat_first;
  logic          beat_last;
  logic          out_valid;
  logic          out_ready;
  logic [63:0]   out_data;
  logic [3:0]    out_user;
  logic [3:0]    out_scale;
  logic          out_first;
  logic          out_last;

  logic [95:0]   lines [MAX_LINES];
  logic [73:0]   beats [MAX_BEATS];
  logic [79:0]   lane_queue [4][$];
  int            received = 0;
  int            errors = 0;
  int            cycle = 0;
  int            total_beats = 0;
  int            seed = 1;
  int            line_count = 0;
  int            ready_share = 6;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------
  // Output side
  // ---------------------------------------------------------------------

  cap_collect u_collect (.*);
  cap_idft    u_idft (.*);
  cap_combine u_combine (.*);
  cap_egress  u_egress (.*);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cap_acc_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req_valid (bank_req_valid[b]),
      .req_write (bank_req_write[b]),
      .req_addr  (bank_req_addr[9*b +: 9]),
      .req_wdata (bank_req_wdata[64*b +: 64]),
      .rsp_valid (bank_rsp_valid[b]),
      .rsp_data  (bank_rsp_data[64*b +: 64])
    );
  end

  // ---------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_res_valid[lane] <= 1'b0;
      end else if (lane_res_valid[lane] && lane_res_ready[lane]) begin
        void'(lane_queue[lane].pop_front());
        lane_res_valid[lane] <= 1'b0;
      end else if (!lane_res_valid[lane] && lane_queue[lane].size() != 0 &&
                   ($urandom % 4) != 0) begin
        lane_res_valid[lane]             <= 1'b1;
        lane_res_tag[16*lane +: 16]      <= lane_queue[lane][0][79:64];
        lane_res_data[64*lane +: 64]     <= lane_queue[lane][0][63:0];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Dealing and records
  // ---------------------------------------------------------------------

  initial begin
    int line;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_share));
    void'($urandom(seed));
    $readmemh("back_lines.hex", lines);
    $readmemh("back_beats.hex", beats);
    void'($value$plusargs("beats=%d", total_beats));
    rec_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    void'($value$plusargs("lines=%d", line_count));
    for (line = 0; line < line_count; line++) begin
      if (lines[line][95:92] == 4'd1) begin
        while (lane_queue[lines[line][81:80]].size() >= 4) @(posedge clk);
        lane_queue[lines[line][81:80]].push_back(lines[line][79:0]);
        if (($urandom % 3) == 0) @(posedge clk);
      end else begin
        rec_data  <= lines[line][35:0];
        rec_valid <= 1'b1;
        @(posedge clk);
        while (!rec_ready) @(posedge clk);
        rec_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Decoder side
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    cycle     <= cycle + 1;
    out_ready <= ($urandom % 8) < ready_share;
    if (rst_n && out_valid && out_ready) begin
      logic [73:0] got;
      got = {out_last, out_first, out_scale, out_user, out_data};
      if (got !== beats[received]) begin
        errors <= errors + 1;
        if (errors < 20) begin
          $display("beat %0d: got %h want %h", received, got, beats[received]);
        end
      end
      received <= received + 1;
    end
    if (total_beats != 0 && received == total_beats) begin
      if (errors == 0) begin
        $display("PASS back_tb %0d beats in %0d cycles", received, cycle);
      end else begin
        $display("FAIL back_tb %0d errors in %0d beats", errors, received);
      end
      $finish;
    end
    if (cycle > 3000000) begin
      $display("FAIL back_tb stopped after %0d of %0d beats", received, total_beats);
      $finish;
    end
  end

endmodule
