// ---------------------------------------------------------------------
// hist_bind.sv
// Lane port monitor bound to every lane
// ---------------------------------------------------------------------

bind eq_lane hist_monitor u_hist_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .hreq_valid (hreq_valid),
  .hreq_ready (hreq_ready),
  .hreq_write (hreq_write),
  .hreq_addr  (hreq_addr),
  .hrsp_valid (hrsp_valid),
  .sub_valid  (sub_valid),
  .sub_ready  (sub_ready),
  .sub_beat   (sub_tag[1:0])
);
