// ---------------------------------------------------------------------
// eq_lane.sv
// Equalizer lane partition
// ---------------------------------------------------------------------

module eq_lane #(
  parameter int RE_SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        sub_valid,
  output logic        sub_ready,
  input  logic [63:0] sub_data,
  input  logic [7:0]  sub_tag,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [15:0] res_tag,

  output logic        hreq_valid,
  input  logic        hreq_ready,
  output logic        hreq_write,
  output logic [11:0] hreq_addr,
  output logic [63:0] hreq_wdata,
  input  logic        hrsp_valid,
  input  logic [63:0] hrsp_data,

  output logic        dmrs_busy
);

  // three to six slots
  localparam int SLOT_BITS = (RE_SLOTS > 4) ? 3 : 2;
  localparam int SLOT_SPAN = 1 << SLOT_BITS;

  // chains are stitched after placement
  assign scan_out = scan_in;

  // ------------------------------------------------------------------
  // Slot states and fields
  // ------------------------------------------------------------------

  // pointer values past the last slot read as a free slot
  logic [SLOT_SPAN-1:0]      slot_valid;
  logic [SLOT_SPAN-1:0]      slot_filled;
  logic [SLOT_SPAN-1:0]      slot_fetched;
  logic [SLOT_SPAN-1:0]      slot_computed;
  logic [SLOT_SPAN-1:0]      slot_dmrs;
  logic [SLOT_SPAN-1:0]      slot_second;
  logic [SLOT_SPAN-1:0][9:0] slot_index;

  // ------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] beat_slot;
  logic                 beat_header;
  logic                 beat_rx_low;
  logic                 beat_rx_high;
  logic                 beat_ref;
  logic                 beat_last;
  logic [63:0]          beat_data;
  logic [7:0]           beat_tag;
  logic                 dmrs_arriving;

  lane_accept #(
    .RE_SLOTS  (RE_SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_accept (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_data      (sub_data),
    .sub_tag       (sub_tag),
    .slot_valid    (slot_valid),
    .beat_slot     (beat_slot),
    .beat_header   (beat_header),
    .beat_rx_low   (beat_rx_low),
    .beat_rx_high  (beat_rx_high),
    .beat_ref      (beat_ref),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .dmrs_arriving (dmrs_arriving)
  );

  // ------------------------------------------------------------------
  // History port
  // ------------------------------------------------------------------

  logic                 rsp_write;
  logic [SLOT_BITS-1:0] rsp_slot;
  logic [2:0]           rsp_word;
  logic [63:0]          rsp_data;
  logic                 fetch_done;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [2:0]           write_word;
  logic [63:0]          write_data;
  logic                 release_slot;
  logic [SLOT_BITS-1:0] retire_slot;
  logic                 dmrs_written;

  lane_hist_port #(
    .RE_SLOTS  (RE_SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_hist_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_filled   (slot_filled),
    .slot_fetched  (slot_fetched),
    .slot_computed (slot_computed),
    .slot_dmrs     (slot_dmrs),
    .slot_second   (slot_second),
    .slot_index    (slot_index),
    .hreq_valid    (hreq_valid),
    .hreq_ready    (hreq_ready),
    .hreq_write    (hreq_write),
    .hreq_addr     (hreq_addr),
    .hreq_wdata    (hreq_wdata),
    .hrsp_valid    (hrsp_valid),
    .hrsp_data     (hrsp_data),
    .rsp_write     (rsp_write),
    .rsp_slot      (rsp_slot),
    .rsp_word      (rsp_word),
    .rsp_data      (rsp_data),
    .fetch_done    (fetch_done),
    .fetch_slot    (fetch_slot),
    .write_word    (write_word),
    .write_data    (write_data),
    .release_slot  (release_slot),
    .retire_slot   (retire_slot),
    .dmrs_written  (dmrs_written)
  );

  // ------------------------------------------------------------------
  // Front order
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] front_slot;
  logic                 gram_start;
  logic                 ls_start;
  logic                 front_done;
  logic                 gram_can_start;
  logic                 gram_issue_last;
  logic                 ls_idle;
  logic                 ls_issuing;
  logic                 ls_finish;

  logic front_busy;
  logic front_ready;

  assign front_ready = !front_busy && slot_valid[front_slot] && slot_fetched[front_slot] && !slot_computed[front_slot];
  assign gram_start  = front_ready && !slot_dmrs[front_slot] && gram_can_start;
  assign ls_start    = front_ready && slot_dmrs[front_slot] && ls_idle;

  // A data slot is done when its last product is issued. A DMRS slot is
  // held until its last fold, which reads the slot through this port.
  assign front_done = gram_issue_last || ls_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
      front_slot <= '0;
    end else if (gram_start || ls_start) begin
      front_busy <= 1'b1;
    end else if (front_done) begin
      front_busy <= 1'b0;
      if (front_slot == SLOT_BITS'(RE_SLOTS - 1)) begin
        front_slot <= '0;
      end else begin
        front_slot <= front_slot + SLOT_BITS'(1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot file
  // ------------------------------------------------------------------

  logic [1:0]           front_antenna;
  logic                 front_user;
  logic [31:0]          front_rx;
  logic [31:0]          front_ref;
  logic [63:0]          front_hist;
  logic [15:0]          front_noise;
  logic [15:0]          front_tag;
  logic                 front_restart;
  logic [2:0]           front_weight;
  logic [1:0]           hist_antenna;
  logic [23:0]          front_held;
  logic [2:0]           fold_term;
  logic [1:0]           gram_antenna;
  logic [1:0]           ls_antenna;
  logic                 front_on_ls;

  assign front_on_ls   = front_busy && slot_dmrs[front_slot];
  assign front_antenna = ls_issuing ? ls_antenna : gram_antenna;
  assign hist_antenna  = front_on_ls ? fold_term[2:1] : gram_antenna;

  lane_slots #(
    .RE_SLOTS  (RE_SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_slot     (beat_slot),
    .beat_header   (beat_header),
    .beat_rx_low   (beat_rx_low),
    .beat_rx_high  (beat_rx_high),
    .beat_ref      (beat_ref),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .rsp_write     (rsp_write),
    .rsp_slot      (rsp_slot),
    .rsp_word      (rsp_word),
    .rsp_data      (rsp_data),
    .fetch_done    (fetch_done),
    .fetch_slot    (fetch_slot),
    .front_done    (front_done),
    .front_slot    (front_slot),
    .release_slot  (release_slot),
    .retire_slot   (retire_slot),
    .dmrs_arriving (dmrs_arriving),
    .slot_valid    (slot_valid),
    .slot_filled   (slot_filled),
    .slot_fetched  (slot_fetched),
    .slot_computed (slot_computed),
    .slot_dmrs     (slot_dmrs),
    .slot_second   (slot_second),
    .slot_index    (slot_index),
    .front_antenna (front_antenna),
    .front_user    (front_user),
    .hist_antenna  (hist_antenna),
    .held_term     (fold_term),
    .front_rx      (front_rx),
    .front_ref     (front_ref),
    .front_hist    (front_hist),
    .front_held    (front_held),
    .front_noise   (front_noise),
    .front_tag     (front_tag),
    .front_restart (front_restart),
    .front_weight  (front_weight),
    .dmrs_busy     (dmrs_busy)
  );

  // ------------------------------------------------------------------
  // Multipliers of the front
  // ------------------------------------------------------------------

  logic signed [15:0] gram_op [4];
  logic signed [15:0] ls_op [4];
  logic signed [15:0] front_op [4];
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  for (genvar i = 0; i < 4; i++) begin : g_front_op
    assign front_op[i] = ls_issuing ? ls_op[i] : gram_op[i];
  end

  lane_mult u_mult0 (
    .clk     (clk),
    .a       (front_op[0]),
    .b       (front_op[1]),
    .product (product0)
  );

  lane_mult u_mult1 (
    .clk     (clk),
    .a       (front_op[2]),
    .b       (front_op[3]),
    .product (product1)
  );

  // ------------------------------------------------------------------
  // Least-squares unit
  // ------------------------------------------------------------------

  lane_ls u_ls (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (ls_start),
    .second     (slot_second[front_slot]),
    .restart    (front_restart),
    .weight     (front_weight),
    .idle       (ls_idle),
    .issuing    (ls_issuing),
    .finish     (ls_finish),
    .antenna    (ls_antenna),
    .user       (front_user),
    .rx_value   (front_rx),
    .ref_value  (front_ref),
    .fold_term  (fold_term),
    .fold_word  (front_hist),
    .fold_held  (front_held),
    .op0_a      (ls_op[0]),
    .op0_b      (ls_op[1]),
    .op1_a      (ls_op[2]),
    .op1_b      (ls_op[3]),
    .product0   (product0),
    .product1   (product1),
    .written    (dmrs_written),
    .write_word (write_word),
    .write_data (write_data)
  );

  // ------------------------------------------------------------------
  // Gram unit
  // ------------------------------------------------------------------

  logic         gram_valid;
  logic         gram_taken;
  logic         back_start;
  logic [127:0] gram;
  logic [15:0]  gram_tag;

  lane_gram u_gram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (gram_start),
    .noise      (front_noise),
    .tag        (front_tag),
    .can_start  (gram_can_start),
    .issue_last (gram_issue_last),
    .antenna    (gram_antenna),
    .hist_word  (front_hist),
    .rx_value   (front_rx),
    .op0_a      (gram_op[0]),
    .op0_b      (gram_op[1]),
    .op1_a      (gram_op[2]),
    .op1_b      (gram_op[3]),
    .product0   (product0),
    .product1   (product1),
    .out_valid  (gram_valid),
    .out_take   (gram_taken),
    .out_gram   (gram),
    .out_tag    (gram_tag)
  );

  // ------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------

  logic        apply_idle;
  logic        recip_done;
  logic [15:0] recip;
  logic [4:0]  recip_shift;
  logic        apply_valid;
  logic        apply_ready;
  logic [63:0] apply_data;
  logic [15:0] apply_tag;

  assign back_start = gram_valid && apply_idle;

  lane_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (back_start),
    .g00     (gram[15:0]),
    .g11     (gram[31:16]),
    .g01_i   (gram[47:32]),
    .g01_q   (gram[63:48]),
    .done    (recip_done),
    .recip   (recip),
    .shift   (recip_shift)
  );

  lane_apply u_apply (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (back_start),
    .gram       (gram),
    .tag        (gram_tag),
    .idle       (apply_idle),
    .taken      (gram_taken),
    .recip_done (recip_done),
    .recip      (recip),
    .shift      (recip_shift),
    .out_valid  (apply_valid),
    .out_ready  (apply_ready),
    .out_data   (apply_data),
    .out_tag    (apply_tag)
  );

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  lane_result u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (apply_valid),
    .in_ready  (apply_ready),
    .in_data   (apply_data),
    .in_tag    (apply_tag),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_tag   (res_tag)
  );

endmodule
