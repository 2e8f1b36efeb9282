// ---------------------------------------------------------------------
// cap_collect.sv
// Lane results into the two IDFT buffers
// ---------------------------------------------------------------------

module cap_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lane results
  input  logic [3:0]   lane_res_valid,
  output logic [3:0]   lane_res_ready,
  input  logic [255:0] lane_res_data,
  input  logic [63:0]  lane_res_tag,

  // Distributor records
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [35:0]  rec_data,

  // Buffer hand-over to the IDFT
  output logic         job_valid,
  input  logic         job_ready,
  output logic [35:0]  job_record,
  input  logic         job_done,

  // IDFT access to the buffer it holds
  input  logic         buf_enable,
  input  logic         buf_write,
  input  logic [7:0]   buf_addr,
  input  logic [31:0]  buf_wdata,
  output logic [31:0]  buf_rdata
);

  // ---------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_FILL,
    BUF_IDFT
  } buffer_state_t;

  typedef enum logic [1:0] {
    TAKE_IDLE,
    TAKE_GRANT,
    TAKE_WORD0,
    TAKE_WORD1
  } take_state_t;

  buffer_state_t    buffer_state [2];
  logic [1:0][7:0]  buffer_symbol;
  logic [6:0]       buffer_received [2];
  logic             buffer_bad [2];
  logic             buffer_has_record [2];
  logic [1:0][35:0] buffer_record;
  logic             buffer_complete [2];
  logic             oldest;

  logic [3:0][35:0] queue_data;
  logic [1:0]       queue_read;
  logic [1:0]       queue_write;
  logic [2:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic [35:0]      queue_head;
  logic             queue_head_valid;
  logic             queue_head_empty;

  take_state_t   take_state;
  logic [1:0]    grant_lane;
  logic          grant_buffer;
  logic [1:0]    rotate;
  logic [63:0]   hold_data;
  logic [6:0]    hold_point;
  logic          hold_invalid;
  logic          hold_load;
  logic          hold_clk;

  logic [3:0]    writable;
  logic [3:0]    writable_buffer;
  logic [3:0]    needs_buffer;
  logic          pick_found;
  logic [1:0]    pick_lane;
  logic          free_found;
  logic          free_index;
  logic          allocate;

  logic          idft_has_buffer;
  logic          idft_buffer;

  logic          attach_found;
  logic          attach_index;
  logic          offer_buffer;
  logic          offer_empty;

  logic          sram_enable [2];
  logic          sram_write [2];
  logic [7:0]    sram_addr [2];
  logic [31:0]   sram_wdata [2];
  logic [31:0]   sram_rdata [2];
  logic [31:0]   capture [2];

  // ---------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------

  assign rec_ready        = (queue_count != 3'd4);
  assign queue_push       = rec_valid & rec_ready;
  assign queue_head       = queue_data[queue_read];
  assign queue_head_valid = (queue_count != 3'd0);
  assign queue_head_empty = queue_head_valid & (queue_head[14:8] == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  cap_gated_words #(.WORDS(4), .WIDTH(36)) u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (queue_push),
    .write_index (queue_write),
    .write_data  (rec_data),
    .words       (queue_data)
  );

  // ---------------------------------------------------------------------
  // Writable results
  // ---------------------------------------------------------------------

  always_comb begin
    free_found = 1'b0;
    free_index = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (buffer_state[b] == BUF_FREE) begin
        free_found = 1'b1;
        free_index = b[0];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] symbol;
      logic       hit;
      logic       hit_index;
      symbol = {lane_res_tag[16*lane+15 -: 5], lane_res_tag[16*lane+10 -: 3]};
      hit       = 1'b0;
      hit_index = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (buffer_state[b] == BUF_FILL && buffer_symbol[b] == symbol) begin
          hit       = 1'b1;
          hit_index = b[0];
        end
      end
      needs_buffer[lane]    = ~hit;
      writable_buffer[lane] = hit ? hit_index : free_index;
      writable[lane]        = lane_res_valid[lane] &
                              (hit | (free_found &
                                      (~queue_head_valid |
                                       ({queue_head[7:3], queue_head[2:0]} == symbol))));
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick_lane  = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] lane;
      lane = rotate + step[1:0];
      if (writable[lane]) begin
        pick_found = 1'b1;
        pick_lane  = lane;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Result taking
  // ---------------------------------------------------------------------

  // Ready is a one-cycle pulse, so a lane that sees it a cycle late cannot
  // hand over the same result twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_state     <= TAKE_IDLE;
      lane_res_ready <= 4'd0;
      grant_lane     <= 2'd0;
      grant_buffer   <= 1'b0;
      rotate         <= 2'd0;
    end else begin
      lane_res_ready <= 4'd0;
      case (take_state)
        TAKE_IDLE: begin
          if (pick_found) begin
            take_state                <= TAKE_GRANT;
            lane_res_ready[pick_lane] <= 1'b1;
            grant_lane                <= pick_lane;
            grant_buffer              <= writable_buffer[pick_lane];
            rotate                    <= pick_lane + 2'd1;
          end
        end
        TAKE_GRANT: begin
          take_state <= lane_res_valid[grant_lane] ? TAKE_WORD0 : TAKE_IDLE;
        end
        TAKE_WORD0: begin
          take_state <= TAKE_WORD1;
        end
        default: begin
          take_state <= TAKE_IDLE;
        end
      endcase
    end
  end

  assign hold_load = (take_state == TAKE_GRANT);

  cap_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data    <= lane_res_data[64*grant_lane +: 64];
    hold_point   <= lane_res_tag[16*grant_lane +: 7];
    hold_invalid <= lane_res_tag[16*grant_lane + 7];
  end

  // ---------------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------------

  always_comb begin
    attach_found = 1'b0;
    attach_index = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (buffer_state[b] == BUF_FILL && !buffer_has_record[b] &&
          buffer_symbol[b] == {queue_head[7:3], queue_head[2:0]}) begin
        attach_found = 1'b1;
        attach_index = b[0];
      end
    end
  end

  assign allocate = (take_state == TAKE_IDLE) & pick_found & needs_buffer[pick_lane];

  for (genvar b = 0; b < 2; b++) begin : g_complete
    assign buffer_complete[b] = (buffer_state[b] == BUF_FILL) & buffer_has_record[b] &
                                (buffer_received[b] == buffer_record[b][14:8]);
  end

  // Jobs leave in dealing order: the oldest filling buffer, or an empty
  // record once no buffer is filling.
  assign offer_buffer = buffer_complete[oldest];
  assign offer_empty  = queue_head_empty &
                        (buffer_state[0] != BUF_FILL) & (buffer_state[1] != BUF_FILL);
  assign job_valid    = offer_buffer | offer_empty;
  assign queue_pop    = (queue_head_valid & ~queue_head_empty & attach_found) |
                        (offer_empty & ~offer_buffer & job_ready);

  always_comb begin
    logic [35:0] record;
    logic        bad;
    record = offer_buffer ? buffer_record[oldest] : queue_head;
    bad    = offer_buffer & buffer_bad[oldest];
    job_record     = record;
    job_record[35] = record[35] | bad | (record[14:8] != {record[17:15], 2'd0} * 7'd3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        buffer_state[b]      <= BUF_FREE;
        buffer_has_record[b] <= 1'b0;
        buffer_received[b]   <= 7'd0;
        buffer_bad[b]        <= 1'b0;
      end
      oldest          <= 1'b0;
      idft_has_buffer <= 1'b0;
      idft_buffer     <= 1'b0;
    end else begin
      // Allocation at the grant
      if (allocate) begin
        buffer_state[free_index]      <= BUF_FILL;
        buffer_has_record[free_index] <= 1'b0;
        buffer_received[free_index]   <= 7'd0;
        buffer_bad[free_index]        <= 1'b0;
        if (buffer_state[~free_index] != BUF_FILL) begin
          oldest <= free_index;
        end
      end

      // Result counted after its second word
      if (take_state == TAKE_WORD1) begin
        buffer_received[grant_buffer] <= buffer_received[grant_buffer] + 7'd1;
        buffer_bad[grant_buffer]      <= buffer_bad[grant_buffer] | hold_invalid;
      end

      // Record attach
      if (queue_head_valid && !queue_head_empty && attach_found) begin
        buffer_has_record[attach_index] <= 1'b1;
      end

      // Release ahead of the hand-over, because the IDFT can free one buffer
      // and take the other at the same edge.
      if (job_done && idft_has_buffer) begin
        buffer_state[idft_buffer] <= BUF_FREE;
        idft_has_buffer           <= 1'b0;
      end

      // Hand-over
      // A buffer allocated at the same edge is the oldest one filling after it.
      if (job_valid && job_ready) begin
        idft_has_buffer <= offer_buffer;
        idft_buffer     <= oldest;
        if (offer_buffer) begin
          buffer_state[oldest] <= BUF_IDFT;
          if (buffer_state[~oldest] == BUF_FILL || (allocate && free_index == ~oldest)) begin
            oldest <= ~oldest;
          end
        end
      end
    end
  end

  cap_gated_words #(.WORDS(2), .WIDTH(8)) u_symbols (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (allocate),
    .write_index (free_index),
    .write_data  ({lane_res_tag[16*pick_lane+15 -: 5], lane_res_tag[16*pick_lane+10 -: 3]}),
    .words       (buffer_symbol)
  );

  cap_gated_words #(.WORDS(2), .WIDTH(36)) u_records (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (queue_head_valid && !queue_head_empty && attach_found),
    .write_index (attach_index),
    .write_data  (queue_head),
    .words       (buffer_record)
  );

  // ---------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_comb begin
      if (buffer_state[b] == BUF_IDFT) begin
        sram_enable[b] = buf_enable;
        sram_write[b]  = buf_write;
        sram_addr[b]   = buf_addr;
        sram_wdata[b]  = buf_wdata;
      end else begin
        sram_enable[b] = (take_state == TAKE_WORD0 || take_state == TAKE_WORD1) &&
                         grant_buffer == b[0];
        sram_write[b]  = 1'b1;
        sram_addr[b]   = (take_state == TAKE_WORD1) ? 8'd72 + {1'b0, hold_point}
                                                    : {1'b0, hold_point};
        sram_wdata[b]  = (take_state == TAKE_WORD1) ? hold_data[63:32] : hold_data[31:0];
      end
    end

    cap_sram_256x32 u_sram (
      .clk    (clk),
      .enable (sram_enable[b]),
      .write  (sram_write[b]),
      .addr   (sram_addr[b]),
      .wdata  (sram_wdata[b]),
      .rdata  (sram_rdata[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= sram_rdata[b];
    end
  end

  assign buf_rdata = capture[idft_buffer];

endmodule
