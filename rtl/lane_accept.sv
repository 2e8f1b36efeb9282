// ---------------------------------------------------------------------
// lane_accept.sv
// Deal bus input register and slot allocation
// ---------------------------------------------------------------------

module lane_accept #(
  parameter int RE_SLOTS  = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sub_valid,
  output logic                 sub_ready,
  input  logic [63:0]          sub_data,
  input  logic [7:0]           sub_tag,

  input  logic [(1 << SLOT_BITS)-1:0] slot_valid,

  output logic [SLOT_BITS-1:0] beat_slot,
  output logic                 beat_header,
  output logic                 beat_rx_low,
  output logic                 beat_rx_high,
  output logic                 beat_ref,
  output logic                 beat_last,
  output logic [63:0]          beat_data,
  output logic [7:0]           beat_tag,
  output logic                 dmrs_arriving
);

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic fire;
  logic in_valid;
  logic beat_clk;

  assign fire = sub_valid && sub_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fire;
    end
  end

  cap_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= sub_data;
    beat_tag  <= sub_tag;
  end

  // ------------------------------------------------------------------
  // Beat decode
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] alloc_slot;
  logic [SLOT_BITS-1:0] fill_slot;

  assign beat_header  = in_valid && beat_tag[1:0] == 2'd0;
  assign beat_rx_low  = in_valid && beat_tag[1:0] == 2'd1;
  assign beat_rx_high = in_valid && beat_tag[1:0] == 2'd2;
  assign beat_ref     = in_valid && beat_tag[1:0] == 2'd3;
  assign beat_last    = beat_ref || (beat_rx_high && !beat_tag[2]);
  assign beat_slot    = beat_header ? alloc_slot : fill_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      fill_slot  <= '0;
    end else if (beat_header) begin
      fill_slot <= alloc_slot;
      if (alloc_slot == SLOT_BITS'(RE_SLOTS - 1)) begin
        alloc_slot <= '0;
      end else begin
        alloc_slot <= alloc_slot + SLOT_BITS'(1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // The next beat's kind follows from the last one taken, so ready is
  // registered and a header is only let in when its slot is free.
  logic [1:0] expect_beat;
  logic [1:0] expect_next;
  logic       dmrs_subcarrier;

  always_comb begin
    expect_next = expect_beat;
    if (fire) begin
      case (expect_beat)
        2'd0: expect_next = 2'd1;
        2'd1: expect_next = 2'd2;
        2'd2: expect_next = dmrs_subcarrier ? 2'd3 : 2'd0;
        default: expect_next = 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_beat     <= '0;
      dmrs_subcarrier <= 1'b0;
      sub_ready       <= 1'b0;
    end else begin
      expect_beat <= expect_next;
      if (beat_header) begin
        dmrs_subcarrier <= beat_tag[2];
      end
      sub_ready <= expect_next != 2'd0 || !slot_valid[alloc_slot];
    end
  end

  assign dmrs_arriving = (fire && expect_beat == 2'd0 && sub_tag[2]) || (in_valid && beat_tag[2]);

endmodule
