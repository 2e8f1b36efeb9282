// ---------------------------------------------------------------------
// rate_bind.sv
// Rate monitor bound to the top level
// ---------------------------------------------------------------------

bind capelin rate_monitor u_rate_monitor (
  .clk          (clk),
  .rst_n        (rst_sync_n),
  .in_valid     (in_valid),
  .in_ready     (in_ready),
  .beat_valid   (beat_valid),
  .beat_ready   (beat_ready),
  .sub_valid    (sub_valid),
  .sub_ready    (sub_ready),
  .hreq_valid   (hreq_valid),
  .hreq_ready   (hreq_ready),
  .res_valid    (res_valid),
  .res_ready    (res_ready),
  .rec_valid    (rec_valid),
  .rec_ready    (rec_ready),
  .job_valid    (job_valid),
  .job_ready    (job_ready),
  .job_done     (job_done),
  .sym_valid    (sym_valid),
  .sym_ready    (sym_ready),
  .pt_valid     (pt_valid),
  .pt_ready     (pt_ready),
  .egress_valid (egress_valid),
  .egress_ready (egress_ready),
  .out_valid    (out_valid),
  .out_ready    (out_ready),
  .buffer_taken ({u_collect.buffer_state[1] != u_collect.BUF_FREE,
                  u_collect.buffer_state[0] != u_collect.BUF_FREE})
);
