// ---------------------------------------------------------------------
// idft_signals.svh
// Port signals of the IDFT in its benches
// ---------------------------------------------------------------------

  logic          job_valid;
  logic          job_ready;
  logic [35:0]   job_record;
  logic          job_done;
  logic          buf_enable;
  logic          buf_write;
  logic [7:0]    buf_addr;
  logic [31:0]   buf_wdata;
  logic [31:0]   buf_rdata;
  logic          sym_valid;
  logic          sym_ready;
  logic [35:0]   sym_record;
  logic          pt_valid;
  logic          pt_ready;
  logic [31:0]   pt_data;
  logic [6:0]    pt_index;
  logic          pt_user;
  logic [3:0]    pt_exp;
  logic          pt_last;
