// ---------------------------------------------------------------------
// lane_slots.sv
// Slot register file and slot states
// ---------------------------------------------------------------------

module lane_slots #(
  parameter int RE_SLOTS  = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // beats from the input register
  input  logic [SLOT_BITS-1:0]               beat_slot,
  input  logic                               beat_header,
  input  logic                               beat_rx_low,
  input  logic                               beat_rx_high,
  input  logic                               beat_ref,
  input  logic                               beat_last,
  input  logic [63:0]                        beat_data,
  input  logic [7:0]                         beat_tag,

  // history responses
  input  logic                               rsp_write,
  input  logic [SLOT_BITS-1:0]               rsp_slot,
  input  logic [2:0]                         rsp_word,
  input  logic [63:0]                        rsp_data,
  input  logic                               fetch_done,
  input  logic [SLOT_BITS-1:0]               fetch_slot,

  // front and retirement
  input  logic                               front_done,
  input  logic [SLOT_BITS-1:0]               front_slot,
  input  logic                               release_slot,
  input  logic [SLOT_BITS-1:0]               retire_slot,

  // DMRS work not yet in a slot
  input  logic                               dmrs_arriving,

  // states
  output logic [(1 << SLOT_BITS)-1:0]       slot_valid,
  output logic [(1 << SLOT_BITS)-1:0]       slot_filled,
  output logic [(1 << SLOT_BITS)-1:0]       slot_fetched,
  output logic [(1 << SLOT_BITS)-1:0]       slot_computed,
  output logic [(1 << SLOT_BITS)-1:0]       slot_dmrs,
  output logic [(1 << SLOT_BITS)-1:0]       slot_second,
  output logic [(1 << SLOT_BITS)-1:0][9:0]  slot_index,

  // front read
  input  logic [1:0]                         front_antenna,
  input  logic                               front_user,
  input  logic [1:0]                         hist_antenna,
  input  logic [2:0]                         held_term,
  output logic [31:0]                        front_rx,
  output logic [31:0]                        front_ref,
  output logic [63:0]                        front_hist,
  output logic [23:0]                        front_held,
  output logic [15:0]                        front_noise,
  output logic [15:0]                        front_tag,
  output logic                               front_restart,
  output logic [2:0]                         front_weight,

  output logic                               dmrs_busy
);

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------

  localparam int SLOT_SPAN = 1 << SLOT_BITS;

  logic [47:0]          header [SLOT_SPAN];
  logic [63:0]          refs [SLOT_SPAN];
  logic [191:0]         held [SLOT_SPAN];
  logic [255:0]         hist_flat [SLOT_SPAN];
  logic [127:0]         rx_flat [SLOT_SPAN];
  logic [RE_SLOTS-1:0]  valid_q;
  logic [RE_SLOTS-1:0]  filled_q;
  logic [RE_SLOTS-1:0]  fetched_q;
  logic [RE_SLOTS-1:0]  computed_q;
  logic [RE_SLOTS-1:0]  dmrs_q;
  logic [RE_SLOTS-1:0]  second_q;
  logic [RE_SLOTS-1:0][9:0] index_q;

  // header layout: index, point, narrowband, sequence, invalid, noise,
  // then the tag bits DMRS, second symbol, restart and weight
  logic [47:0] header_in;

  assign header_in = {beat_tag[7:2], beat_data[41:0]};

  for (genvar s = 0; s < RE_SLOTS; s++) begin : g_slot
    logic [10:0] enable;
    logic [10:0] gated;

    assign enable[0] = beat_header && beat_slot == SLOT_BITS'(s);
    assign enable[1] = beat_rx_low && beat_slot == SLOT_BITS'(s);
    assign enable[2] = beat_rx_high && beat_slot == SLOT_BITS'(s);
    assign enable[3] = beat_ref && beat_slot == SLOT_BITS'(s);

    for (genvar w = 0; w < 4; w++) begin : g_hist_enable
      assign enable[4+w] = rsp_write && rsp_slot == SLOT_BITS'(s) && rsp_word == 3'(w);
    end

    for (genvar w = 0; w < 3; w++) begin : g_held_enable
      assign enable[8+w] = rsp_write && rsp_slot == SLOT_BITS'(s) && rsp_word == 3'(w + 4);
    end

    // one gate for each group of fields that is written together
    for (genvar g = 0; g < 11; g++) begin : g_gate
      cap_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[g]),
        .test_enable (scan_en),
        .gated_clk   (gated[g])
      );
    end

    logic [47:0]  header_q;
    logic [63:0]  rx_low_q;
    logic [63:0]  rx_high_q;
    logic [63:0]  refs_q;
    logic [255:0] hist_q;
    logic [191:0] held_q;

    always_ff @(posedge gated[0]) begin
      header_q <= header_in;
    end

    always_ff @(posedge gated[1]) begin
      rx_low_q <= beat_data;
    end

    always_ff @(posedge gated[2]) begin
      rx_high_q <= beat_data;
    end

    always_ff @(posedge gated[3]) begin
      refs_q <= beat_data;
    end

    for (genvar w = 0; w < 4; w++) begin : g_hist
      logic [63:0] word_q;

      always_ff @(posedge gated[4+w]) begin
        word_q <= rsp_data;
      end

      assign hist_q[64*w +: 64] = word_q;
    end

    for (genvar w = 0; w < 3; w++) begin : g_held
      logic [63:0] word_q;

      always_ff @(posedge gated[8+w]) begin
        word_q <= rsp_data;
      end

      assign held_q[64*w +: 64] = word_q;
    end

    assign header[s]     = header_q;
    assign refs[s]       = refs_q;
    assign held[s]       = held_q;
    assign hist_flat[s]   = hist_q;
    assign rx_flat[s]     = {rx_high_q, rx_low_q};
    assign index_q[s]     = header_q[9:0];
    assign dmrs_q[s]      = header_q[42];
    assign second_q[s]    = header_q[43];
  end

  // entries past the last slot repeat slot 0 and are never selected
  for (genvar s = RE_SLOTS; s < SLOT_SPAN; s++) begin : g_spare
    assign header[s]    = header[0];
    assign refs[s]      = refs[0];
    assign held[s]      = held[0];
    assign hist_flat[s] = hist_flat[0];
    assign rx_flat[s]   = rx_flat[0];
  end

  assign slot_valid    = SLOT_SPAN'(valid_q);
  assign slot_filled   = SLOT_SPAN'(filled_q);
  assign slot_fetched  = SLOT_SPAN'(fetched_q);
  assign slot_computed = SLOT_SPAN'(computed_q);
  assign slot_dmrs     = SLOT_SPAN'(dmrs_q);
  assign slot_second   = SLOT_SPAN'(second_q);
  assign slot_index    = (SLOT_SPAN * 10)'(index_q);

  // ------------------------------------------------------------------
  // Slot states
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= '0;
      filled_q   <= '0;
      fetched_q  <= '0;
      computed_q <= '0;
    end else begin
      for (int s = 0; s < RE_SLOTS; s++) begin
        if (beat_header && beat_slot == SLOT_BITS'(s)) begin
          valid_q[s]    <= 1'b1;
          filled_q[s]   <= 1'b0;
          fetched_q[s]  <= 1'b0;
          computed_q[s] <= 1'b0;
        end else begin
          if (beat_last && beat_slot == SLOT_BITS'(s)) begin
            filled_q[s] <= 1'b1;
          end
          if (fetch_done && fetch_slot == SLOT_BITS'(s)) begin
            fetched_q[s] <= 1'b1;
          end
          if (front_done && front_slot == SLOT_BITS'(s)) begin
            computed_q[s] <= 1'b1;
          end
          if (release_slot && retire_slot == SLOT_BITS'(s)) begin
            valid_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // DMRS busy
  // ------------------------------------------------------------------

  logic [RE_SLOTS-1:0] dmrs_left;

  for (genvar s = 0; s < RE_SLOTS; s++) begin : g_dmrs
    assign dmrs_left[s] = valid_q[s] && dmrs_q[s] && !(release_slot && retire_slot == SLOT_BITS'(s));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmrs_busy <= 1'b0;
    end else begin
      dmrs_busy <= dmrs_arriving || (|dmrs_left);
    end
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------

  logic [47:0]  front_header;
  logic [127:0] front_rx_all;
  logic [63:0]  front_ref_all;
  logic [255:0] front_hist_all;
  logic [191:0] front_held_all;

  assign front_header   = header[front_slot];
  assign front_rx_all   = rx_flat[front_slot];
  assign front_ref_all  = refs[front_slot];
  assign front_hist_all = hist_flat[front_slot];
  assign front_held_all = held[front_slot];

  assign front_rx      = front_rx_all[32*front_antenna +: 32];
  assign front_ref     = front_ref_all[32*front_user +: 32];
  assign front_hist    = front_hist_all[64*hist_antenna +: 64];
  assign front_held    = front_held_all[24*held_term +: 24];
  assign front_noise   = front_header[41:26];
  assign front_tag     = {front_header[24:20], front_header[19:17], front_header[25], front_header[16:10]};
  assign front_restart = front_header[44];
  assign front_weight  = front_header[47:45];

endmodule
