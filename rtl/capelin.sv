// ---------------------------------------------------------------------
// capelin.sv
// Capelin-MUD top level
// ---------------------------------------------------------------------

module capelin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [191:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [3:0]   out_user,
  output logic [3:0]   out_scale,
  output logic         out_first,
  output logic         out_last
);

  // ===================================================================
  // Reset
  // ===================================================================

  logic rst_sync_n;

  cap_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ===================================================================
  // Ingress
  // ===================================================================

  logic         beat_valid;
  logic         beat_ready;
  logic         beat_config;
  logic         beat_first;
  logic         beat_last;
  logic         beat_extra;
  logic [9:0]   beat_sub;
  logic [2:0]   beat_nb;
  logic [2:0]   beat_prb;
  logic [3:0]   beat_index;
  logic [3:0]   beat_symbol;
  logic [191:0] beat_data;

  cap_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_kind     (in_kind),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_data     (in_data),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_config (beat_config),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_extra  (beat_extra),
    .beat_sub    (beat_sub),
    .beat_nb     (beat_nb),
    .beat_prb    (beat_prb),
    .beat_index  (beat_index),
    .beat_symbol (beat_symbol),
    .beat_data   (beat_data)
  );

  // ===================================================================
  // Distributor
  // ===================================================================

  logic [3:0]  sub_valid;
  logic [3:0]  sub_ready;
  logic [63:0] sub_data;
  logic [7:0]  sub_tag;
  logic [3:0]  dmrs_busy;
  logic        xbar_empty;
  logic        rec_valid;
  logic        rec_ready;
  logic [35:0] rec_data;

  cap_dist u_dist (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_config (beat_config),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_extra  (beat_extra),
    .beat_sub    (beat_sub),
    .beat_nb     (beat_nb),
    .beat_prb    (beat_prb),
    .beat_index  (beat_index),
    .beat_symbol (beat_symbol),
    .beat_data   (beat_data),
    .sub_valid   (sub_valid),
    .sub_ready   (sub_ready),
    .sub_data    (sub_data),
    .sub_tag     (sub_tag),
    .dmrs_busy   (dmrs_busy),
    .xbar_empty  (xbar_empty),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data)
  );

  // ===================================================================
  // Equalizer lanes
  // ===================================================================

  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][63:0] res_data;
  logic [3:0][15:0] res_tag;
  logic [3:0]       hreq_valid;
  logic [3:0]       hreq_ready;
  logic [3:0]       hreq_write;
  logic [3:0][11:0] hreq_addr;
  logic [3:0][63:0] hreq_wdata;
  logic [3:0]       hrsp_valid;
  logic [3:0][63:0] hrsp_data;

  // Each top chain passes two chains of one lane in series.
  logic [3:0][1:0]  lane_chain_link;

  eq_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    ({lane_chain_link[0][1], scan_in[1], lane_chain_link[0][0], scan_in[0]}),
    .scan_out   ({scan_out[1], lane_chain_link[0][1], scan_out[0], lane_chain_link[0][0]}),
    .sub_valid  (sub_valid[0]),
    .sub_ready  (sub_ready[0]),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .res_tag    (res_tag[0]),
    .hreq_valid (hreq_valid[0]),
    .hreq_ready (hreq_ready[0]),
    .hreq_write (hreq_write[0]),
    .hreq_addr  (hreq_addr[0]),
    .hreq_wdata (hreq_wdata[0]),
    .hrsp_valid (hrsp_valid[0]),
    .hrsp_data  (hrsp_data[0]),
    .dmrs_busy  (dmrs_busy[0])
  );

  eq_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    ({lane_chain_link[1][1], scan_in[3], lane_chain_link[1][0], scan_in[2]}),
    .scan_out   ({scan_out[3], lane_chain_link[1][1], scan_out[2], lane_chain_link[1][0]}),
    .sub_valid  (sub_valid[1]),
    .sub_ready  (sub_ready[1]),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .res_tag    (res_tag[1]),
    .hreq_valid (hreq_valid[1]),
    .hreq_ready (hreq_ready[1]),
    .hreq_write (hreq_write[1]),
    .hreq_addr  (hreq_addr[1]),
    .hreq_wdata (hreq_wdata[1]),
    .hrsp_valid (hrsp_valid[1]),
    .hrsp_data  (hrsp_data[1]),
    .dmrs_busy  (dmrs_busy[1])
  );

  eq_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    ({lane_chain_link[2][1], scan_in[5], lane_chain_link[2][0], scan_in[4]}),
    .scan_out   ({scan_out[5], lane_chain_link[2][1], scan_out[4], lane_chain_link[2][0]}),
    .sub_valid  (sub_valid[2]),
    .sub_ready  (sub_ready[2]),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .res_tag    (res_tag[2]),
    .hreq_valid (hreq_valid[2]),
    .hreq_ready (hreq_ready[2]),
    .hreq_write (hreq_write[2]),
    .hreq_addr  (hreq_addr[2]),
    .hreq_wdata (hreq_wdata[2]),
    .hrsp_valid (hrsp_valid[2]),
    .hrsp_data  (hrsp_data[2]),
    .dmrs_busy  (dmrs_busy[2])
  );

  eq_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_in    ({lane_chain_link[3][1], scan_in[7], lane_chain_link[3][0], scan_in[6]}),
    .scan_out   ({scan_out[7], lane_chain_link[3][1], scan_out[6], lane_chain_link[3][0]}),
    .sub_valid  (sub_valid[3]),
    .sub_ready  (sub_ready[3]),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .res_tag    (res_tag[3]),
    .hreq_valid (hreq_valid[3]),
    .hreq_ready (hreq_ready[3]),
    .hreq_write (hreq_write[3]),
    .hreq_addr  (hreq_addr[3]),
    .hreq_wdata (hreq_wdata[3]),
    .hrsp_valid (hrsp_valid[3]),
    .hrsp_data  (hrsp_data[3]),
    .dmrs_busy  (dmrs_busy[3])
  );

  // ===================================================================
  // History crossbar and banks
  // ===================================================================

  logic [7:0]       hist_valid;
  logic [7:0]       hist_write;
  logic [7:0][8:0]  hist_addr;
  logic [7:0][63:0] hist_wdata;
  logic [7:0][63:0] hist_rdata;

  cap_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_write (hreq_write),
    .hreq_addr  (hreq_addr),
    .hreq_wdata (hreq_wdata),
    .hrsp_valid (hrsp_valid),
    .hrsp_data  (hrsp_data),
    .bank_valid (hist_valid),
    .bank_write (hist_write),
    .bank_addr  (hist_addr),
    .bank_wdata (hist_wdata),
    .bank_rdata (hist_rdata),
    .xbar_empty (xbar_empty)
  );

  cap_hist_bank u_hist_bank0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[0]),
    .req_write (hist_write[0]),
    .req_addr  (hist_addr[0]),
    .req_wdata (hist_wdata[0]),
    .rsp_data  (hist_rdata[0])
  );

  cap_hist_bank u_hist_bank1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[1]),
    .req_write (hist_write[1]),
    .req_addr  (hist_addr[1]),
    .req_wdata (hist_wdata[1]),
    .rsp_data  (hist_rdata[1])
  );

  cap_hist_bank u_hist_bank2 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[2]),
    .req_write (hist_write[2]),
    .req_addr  (hist_addr[2]),
    .req_wdata (hist_wdata[2]),
    .rsp_data  (hist_rdata[2])
  );

  cap_hist_bank u_hist_bank3 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[3]),
    .req_write (hist_write[3]),
    .req_addr  (hist_addr[3]),
    .req_wdata (hist_wdata[3]),
    .rsp_data  (hist_rdata[3])
  );

  cap_hist_bank u_hist_bank4 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[4]),
    .req_write (hist_write[4]),
    .req_addr  (hist_addr[4]),
    .req_wdata (hist_wdata[4]),
    .rsp_data  (hist_rdata[4])
  );

  cap_hist_bank u_hist_bank5 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[5]),
    .req_write (hist_write[5]),
    .req_addr  (hist_addr[5]),
    .req_wdata (hist_wdata[5]),
    .rsp_data  (hist_rdata[5])
  );

  cap_hist_bank u_hist_bank6 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[6]),
    .req_write (hist_write[6]),
    .req_addr  (hist_addr[6]),
    .req_wdata (hist_wdata[6]),
    .rsp_data  (hist_rdata[6])
  );

  cap_hist_bank u_hist_bank7 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_valid (hist_valid[7]),
    .req_write (hist_write[7]),
    .req_addr  (hist_addr[7]),
    .req_wdata (hist_wdata[7]),
    .rsp_data  (hist_rdata[7])
  );

  // ===================================================================
  // Collector and IDFT
  // ===================================================================

  logic        job_valid;
  logic        job_ready;
  logic [35:0] job_record;
  logic        job_done;
  logic        buf_enable;
  logic        buf_write;
  logic [7:0]  buf_addr;
  logic [31:0] buf_wdata;
  logic [31:0] buf_rdata;
  logic        sym_valid;
  logic        sym_ready;
  logic [35:0] sym_record;
  logic        pt_valid;
  logic        pt_ready;
  logic [31:0] pt_data;
  logic [6:0]  pt_index;
  logic        pt_user;
  logic [3:0]  pt_exp;
  logic        pt_last;

  cap_collect u_collect (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .lane_res_valid (res_valid),
    .lane_res_ready (res_ready),
    .lane_res_data  (res_data),
    .lane_res_tag   (res_tag),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_record     (job_record),
    .job_done       (job_done),
    .buf_enable     (buf_enable),
    .buf_write      (buf_write),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .buf_rdata      (buf_rdata)
  );

  cap_idft u_idft (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_record (job_record),
    .job_done   (job_done),
    .buf_enable (buf_enable),
    .buf_write  (buf_write),
    .buf_addr   (buf_addr),
    .buf_wdata  (buf_wdata),
    .buf_rdata  (buf_rdata),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_record (sym_record),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .pt_index   (pt_index),
    .pt_user    (pt_user),
    .pt_exp     (pt_exp),
    .pt_last    (pt_last)
  );

  // ===================================================================
  // Combiner and accumulator banks
  // ===================================================================

  logic [7:0]   acc_req_valid;
  logic [7:0]   acc_req_write;
  logic [71:0]  acc_req_addr;
  logic [511:0] acc_req_wdata;
  logic [7:0]   acc_rsp_valid;
  logic [511:0] acc_rsp_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [63:0]  egress_data;
  logic [3:0]   egress_user;
  logic [3:0]   egress_scale;
  logic         egress_first;
  logic         egress_last;

  cap_combine u_combine (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_record     (sym_record),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_data        (pt_data),
    .pt_index       (pt_index),
    .pt_user        (pt_user),
    .pt_exp         (pt_exp),
    .pt_last        (pt_last),
    .bank_req_valid (acc_req_valid),
    .bank_req_write (acc_req_write),
    .bank_req_addr  (acc_req_addr),
    .bank_req_wdata (acc_req_wdata),
    .bank_rsp_valid (acc_rsp_valid),
    .bank_rsp_data  (acc_rsp_data),
    .beat_valid     (egress_valid),
    .beat_ready     (egress_ready),
    .beat_data      (egress_data),
    .beat_user      (egress_user),
    .beat_scale     (egress_scale),
    .beat_first     (egress_first),
    .beat_last      (egress_last)
  );

  cap_acc_bank u_acc_bank0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[0]),
    .req_write (acc_req_write[0]),
    .req_addr  (acc_req_addr[8:0]),
    .req_wdata (acc_req_wdata[63:0]),
    .rsp_valid (acc_rsp_valid[0]),
    .rsp_data  (acc_rsp_data[63:0])
  );

  cap_acc_bank u_acc_bank1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[1]),
    .req_write (acc_req_write[1]),
    .req_addr  (acc_req_addr[17:9]),
    .req_wdata (acc_req_wdata[127:64]),
    .rsp_valid (acc_rsp_valid[1]),
    .rsp_data  (acc_rsp_data[127:64])
  );

  cap_acc_bank u_acc_bank2 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[2]),
    .req_write (acc_req_write[2]),
    .req_addr  (acc_req_addr[26:18]),
    .req_wdata (acc_req_wdata[191:128]),
    .rsp_valid (acc_rsp_valid[2]),
    .rsp_data  (acc_rsp_data[191:128])
  );

  cap_acc_bank u_acc_bank3 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[3]),
    .req_write (acc_req_write[3]),
    .req_addr  (acc_req_addr[35:27]),
    .req_wdata (acc_req_wdata[255:192]),
    .rsp_valid (acc_rsp_valid[3]),
    .rsp_data  (acc_rsp_data[255:192])
  );

  cap_acc_bank u_acc_bank4 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[4]),
    .req_write (acc_req_write[4]),
    .req_addr  (acc_req_addr[44:36]),
    .req_wdata (acc_req_wdata[319:256]),
    .rsp_valid (acc_rsp_valid[4]),
    .rsp_data  (acc_rsp_data[319:256])
  );

  cap_acc_bank u_acc_bank5 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[5]),
    .req_write (acc_req_write[5]),
    .req_addr  (acc_req_addr[53:45]),
    .req_wdata (acc_req_wdata[383:320]),
    .rsp_valid (acc_rsp_valid[5]),
    .rsp_data  (acc_rsp_data[383:320])
  );

  cap_acc_bank u_acc_bank6 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[6]),
    .req_write (acc_req_write[6]),
    .req_addr  (acc_req_addr[62:54]),
    .req_wdata (acc_req_wdata[447:384]),
    .rsp_valid (acc_rsp_valid[6]),
    .rsp_data  (acc_rsp_data[447:384])
  );

  cap_acc_bank u_acc_bank7 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .req_valid (acc_req_valid[7]),
    .req_write (acc_req_write[7]),
    .req_addr  (acc_req_addr[71:63]),
    .req_wdata (acc_req_wdata[511:448]),
    .rsp_valid (acc_rsp_valid[7]),
    .rsp_data  (acc_rsp_data[511:448])
  );

  // ===================================================================
  // Egress
  // ===================================================================

  cap_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .beat_valid (egress_valid),
    .beat_ready (egress_ready),
    .beat_data  (egress_data),
    .beat_user  (egress_user),
    .beat_scale (egress_scale),
    .beat_first (egress_first),
    .beat_last  (egress_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_scale  (out_scale),
    .out_first  (out_first),
    .out_last   (out_last)
  );

endmodule
