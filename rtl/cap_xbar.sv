// ---------------------------------------------------------------------
// cap_xbar.sv
// History crossbar from four lanes to eight banks
// ---------------------------------------------------------------------

module cap_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       hreq_valid,
  output logic [3:0]       hreq_ready,
  input  logic [3:0]       hreq_write,
  input  logic [3:0][11:0] hreq_addr,
  input  logic [3:0][63:0] hreq_wdata,
  output logic [3:0]       hrsp_valid,
  output logic [3:0][63:0] hrsp_data,

  output logic [7:0]       bank_valid,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata,

  output logic             xbar_empty
);

  // ===================================================================
  // Lane ingress registers
  // ===================================================================

  logic [3:0]       ingress_full;
  logic [3:0]       ingress_write;
  logic [3:0][8:0]  ingress_addr;
  logic [3:0][63:0] ingress_wdata;
  logic [3:0][7:0]  ingress_bank;
  logic [3:0]       lane_granted;
  logic [3:0]       lane_take;
  logic [3:0]       ingress_full_next;

  assign lane_take         = hreq_valid & hreq_ready;
  assign ingress_full_next = (ingress_full & ~lane_granted) | lane_take;

  // The ready register equals the empty state of the ingress register
  // except in the first cycle after reset, where it is still 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_full <= 4'b0000;
      hreq_ready   <= 4'b0000;
    end else begin
      ingress_full <= ingress_full_next;
      hreq_ready   <= ~ingress_full_next;
    end
  end

  // The bank field is decoded on entry to keep the compare off the
  // arbitration path, which drives the long wires to the pin channels.
  for (genvar lane = 0; lane < 4; lane++) begin : g_ingress
    logic        ingress_clk;
    logic        entry_write;
    logic [8:0]  entry_addr;
    logic [63:0] entry_wdata;
    logic [7:0]  entry_bank;

    cap_clock_gate u_ingress_gate (
      .clk         (clk),
      .enable      (lane_take[lane]),
      .test_enable (scan_en),
      .gated_clk   (ingress_clk)
    );

    always_ff @(posedge ingress_clk) begin
      entry_write <= hreq_write[lane];
      entry_addr  <= hreq_addr[lane][8:0];
      entry_wdata <= hreq_wdata[lane];
      entry_bank  <= 8'b0000_0001 << hreq_addr[lane][11:9];
    end

    assign ingress_write[lane] = entry_write;
    assign ingress_addr[lane]  = entry_addr;
    assign ingress_wdata[lane] = entry_wdata;
    assign ingress_bank[lane]  = entry_bank;
  end

  assign xbar_empty = ~|ingress_full;

  // ===================================================================
  // Round-robin arbitration per bank
  // ===================================================================

  logic [7:0][3:0] bank_request;
  logic [7:0][3:0] bank_grant;
  logic [7:0][1:0] last_lane;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_request[bank][lane] = ingress_full[lane] && ingress_bank[lane][bank];
      end
    end
  end

  // The lane after the last granted one has the highest priority.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_grant[bank] = 4'b0000;
      for (int offset = 3; offset >= 0; offset--) begin
        if (bank_request[bank][2'(last_lane[bank] + 2'(offset) + 2'd1)]) begin
          bank_grant[bank] = 4'b0001 << 2'(last_lane[bank] + 2'(offset) + 2'd1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (bank_grant[bank][lane]) begin
            last_lane[bank] <= 2'(lane);
          end
        end
      end
    end
  end

  always_comb begin
    lane_granted = 4'b0000;
    for (int bank = 0; bank < 8; bank++) begin
      lane_granted = lane_granted | bank_grant[bank];
    end
  end

  // ===================================================================
  // Bank request select
  // ===================================================================

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_valid[bank] = |bank_grant[bank];
      bank_write[bank] = 1'b0;
      bank_addr[bank]  = '0;
      bank_wdata[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_write[bank] = bank_write[bank] | (bank_grant[bank][lane] & ingress_write[lane]);
        bank_addr[bank]  = bank_addr[bank] | ({9{bank_grant[bank][lane]}} & ingress_addr[lane]);
        bank_wdata[bank] = bank_wdata[bank] | ({64{bank_grant[bank][lane]}} & ingress_wdata[lane]);
      end
    end
  end

  // ===================================================================
  // Read tag pipeline
  // ===================================================================

  // Stage 1 sits beside the bank request register, stage 2 beside the
  // macro access and stage 3 beside the read capture register.
  logic [7:0]      read_stage1;
  logic [7:0]      read_stage2;
  logic [7:0]      read_stage3;
  logic [7:0][1:0] lane_stage1;
  logic [7:0][1:0] lane_stage2;
  logic [7:0][1:0] lane_stage3;
  logic [7:0][1:0] grant_lane;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_lane[bank] = 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_grant[bank][lane]) begin
          grant_lane[bank] = 2'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
      read_stage3 <= '0;
    end else begin
      read_stage1 <= bank_valid & ~bank_write;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    lane_stage1 <= grant_lane;
    lane_stage2 <= lane_stage1;
    lane_stage3 <= lane_stage2;
  end

  // ===================================================================
  // Return registers
  // ===================================================================

  logic [3:0][7:0]  return_select;
  logic [3:0][63:0] return_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      return_data[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        return_select[lane][bank] = read_stage3[bank] && (lane_stage3[bank] == 2'(lane));
        return_data[lane] = return_data[lane] | ({64{return_select[lane][bank]}} & bank_rdata[bank]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrsp_valid <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        hrsp_valid[lane] <= |return_select[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    hrsp_data <= return_data;
  end

  // ===================================================================
  // Checks
  // ===================================================================

  // A lane holds one request, so at most one bank returns to it. The
  // check waits for reset, since the registers start at random.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert ($onehot0(return_select[lane]));
      end
    end
  end

endmodule
