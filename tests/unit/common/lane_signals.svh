// ---------------------------------------------------------------------
// lane_signals.svh
// Port signals of the equalizer lane in its benches
// ---------------------------------------------------------------------

  // inputs, low until driven
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        sub_valid = 1'b0;
  logic [63:0] sub_data = '0;
  logic [7:0]  sub_tag = '0;
  logic        res_ready = 1'b0;
  logic        hreq_ready = 1'b0;
  logic        hrsp_valid = 1'b0;
  logic [63:0] hrsp_data = '0;

  // outputs
  logic        sub_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [15:0] res_tag;
  logic        hreq_valid;
  logic        hreq_write;
  logic [11:0] hreq_addr;
  logic [63:0] hreq_wdata;
  logic        dmrs_busy;
  logic [3:0]  scan_out;
