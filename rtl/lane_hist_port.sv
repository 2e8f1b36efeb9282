// ---------------------------------------------------------------------
// lane_hist_port.sv
// History requests, responses and slot retirement
// ---------------------------------------------------------------------

module lane_hist_port #(
  parameter int RE_SLOTS  = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // slot states
  input  logic [(1 << SLOT_BITS)-1:0]      slot_valid,
  input  logic [(1 << SLOT_BITS)-1:0]      slot_filled,
  input  logic [(1 << SLOT_BITS)-1:0]      slot_fetched,
  input  logic [(1 << SLOT_BITS)-1:0]      slot_computed,
  input  logic [(1 << SLOT_BITS)-1:0]      slot_dmrs,
  input  logic [(1 << SLOT_BITS)-1:0]      slot_second,
  input  logic [(1 << SLOT_BITS)-1:0][9:0] slot_index,

  // port
  output logic                      hreq_valid,
  input  logic                      hreq_ready,
  output logic                      hreq_write,
  output logic [11:0]               hreq_addr,
  output logic [63:0]               hreq_wdata,
  input  logic                      hrsp_valid,
  input  logic [63:0]               hrsp_data,

  // responses into the slot file
  output logic                      rsp_write,
  output logic [SLOT_BITS-1:0]      rsp_slot,
  output logic [2:0]                rsp_word,
  output logic [63:0]               rsp_data,
  output logic                      fetch_done,
  output logic [SLOT_BITS-1:0]      fetch_slot,

  // write data from the least-squares unit
  output logic [2:0]                write_word,
  input  logic [63:0]               write_data,

  // retirement
  output logic                      release_slot,
  output logic [SLOT_BITS-1:0]      retire_slot,
  output logic                      dmrs_written
);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(RE_SLOTS - 1)) begin
      return '0;
    end else begin
      return slot + SLOT_BITS'(1);
    end
  endfunction

  // ------------------------------------------------------------------
  // Response capture
  // ------------------------------------------------------------------

  logic rsp_valid_q;
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= hrsp_valid;
    end
  end

  cap_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (hrsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= hrsp_data;
  end

  // ------------------------------------------------------------------
  // Read sequence, one slot at a time
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] read_slot;
  logic [2:0]           reads_issued;
  logic [2:0]           reads_taken;
  logic [2:0]           reads_returned;
  logic [2:0]           reads_needed;
  logic                 read_ready;
  logic                 read_want;
  logic                 read_issue;
  logic                 read_taken;

  assign read_ready   = slot_valid[read_slot] && slot_filled[read_slot] && !slot_fetched[read_slot];
  assign reads_needed = !slot_dmrs[read_slot] ? 3'd4 : (slot_second[read_slot] ? 3'd7 : 3'd0);
  assign read_want    = read_ready && reads_issued != reads_needed;

  // A read is outstanding from the edge that takes it until its response
  // is sampled; a response with none of the slot's reads outstanding is
  // dropped. A read still waiting for hreq_ready is not outstanding.
  assign read_taken = hreq_valid && hreq_ready && !hreq_write;
  assign rsp_write  = rsp_valid_q && reads_returned != reads_taken;
  assign rsp_slot   = read_slot;
  assign rsp_word   = reads_returned;
  assign fetch_slot = read_slot;
  assign fetch_done = read_ready && (reads_needed == 3'd0 || (rsp_write && reads_returned == reads_needed - 3'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot      <= '0;
      reads_issued   <= '0;
      reads_taken    <= '0;
      reads_returned <= '0;
    end else begin
      if (fetch_done) begin
        read_slot      <= next_slot(read_slot);
        reads_issued   <= '0;
        reads_taken    <= '0;
        reads_returned <= '0;
      end else begin
        if (read_issue) begin
          reads_issued <= reads_issued + 3'd1;
        end
        if (read_taken) begin
          reads_taken <= reads_taken + 3'd1;
        end
        if (rsp_write) begin
          reads_returned <= reads_returned + 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Write sequence and retirement, in slot order
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] retire_q;
  logic [2:0]           writes_issued;
  logic [2:0]           writes_needed;
  logic [2:0]           write_base;
  logic                 retire_ready;
  logic                 write_want;
  logic                 write_issue;
  logic                 last_write_accepted;
  logic                 request_last;

  assign retire_ready  = slot_valid[retire_q] && slot_computed[retire_q];
  assign writes_needed = !slot_dmrs[retire_q] ? 3'd0 : (slot_second[retire_q] ? 3'd4 : 3'd3);
  assign write_base    = slot_second[retire_q] ? 3'd0 : 3'd4;
  assign write_want    = retire_ready && writes_issued != writes_needed;

  assign write_word  = write_base + writes_issued;
  assign retire_slot = retire_q;

  assign last_write_accepted = hreq_valid && hreq_ready && hreq_write && request_last;
  assign release_slot        = retire_ready && (writes_needed == 3'd0 || last_write_accepted);
  assign dmrs_written        = release_slot && slot_dmrs[retire_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_q      <= '0;
      writes_issued <= '0;
    end else if (release_slot) begin
      retire_q      <= next_slot(retire_q);
      writes_issued <= '0;
    end else if (write_issue) begin
      writes_issued <= writes_issued + 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------

  logic                 load;
  logic [9:0]           subcarrier;
  logic [8:0]           group_base;
  logic                 request_enable;
  logic                 request_clk;

  assign load        = !hreq_valid || hreq_ready;
  assign write_issue = load && write_want;
  assign read_issue  = load && read_want && !write_want;
  // the address does not wait for hreq_ready, which only loads it
  assign subcarrier  = write_want ? slot_index[retire_q] : slot_index[read_slot];
  assign group_base  = 9'({subcarrier[9:3], 3'b000}) - 9'(subcarrier[9:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreq_valid   <= 1'b0;
      hreq_write   <= 1'b0;
      request_last <= 1'b0;
    end else if (load) begin
      hreq_valid   <= write_issue || read_issue;
      hreq_write   <= write_issue;
      request_last <= write_issue && writes_issued == writes_needed - 3'd1;
    end
  end

  // address and write data
  assign request_enable = write_issue || read_issue;

  cap_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    hreq_addr[11:9] <= subcarrier[2:0];
    hreq_addr[8:0]  <= group_base + 9'(write_want ? write_word : reads_issued);
    hreq_wdata      <= write_data;
  end

endmodule
