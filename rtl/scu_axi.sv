// AXI4 master

module scu_axi (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_async_n,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  // Every AWID is 0, so the B ID carries nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic [39:5]  feature_base,
  input  logic [39:6]  weight_base,
  input  logic [39:5]  output_base,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [2:0]   fill_req_id,
  input  logic [21:0]  fill_req_line,
  output logic         fill_data_valid,
  input  logic         fill_data_ready,
  output logic [2:0]   fill_data_id,
  output logic [255:0] fill_data,

  input  logic         wgt_req_valid,
  output logic         wgt_req_ready,
  input  logic [7:0]   wgt_req_offset,
  output logic         wgt_data_valid,
  output logic         wgt_data_beat,
  output logic [255:0] wgt_data,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [23:0]  wb_row,
  input  logic [255:0] wb_data,
  output logic         wb_idle,

  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [23:0]  refill_row,
  output logic         refill_data_valid,
  output logic [255:0] refill_data,

  output logic         axi_idle,
  output logic         axi_error
);

  localparam logic [3:0] ID_WEIGHTS = 4'd8;
  localparam logic [3:0] ID_REFILL = 4'd9;

  // Tie the fields that never change
  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr[4:0] = 5'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;
  assign m_axi_araddr[4:0] = 5'd0;
  assign m_axi_arlen[7:1] = 7'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // Gate the handshake outputs with the asynchronous reset. Internal
  // logic uses the gated values, so a handshake counts only if the port
  // showed it. The readies also wait for the synchronous reset to end, so
  // that they rise on the edge that releases the logic behind them.
  logic ar_valid;
  logic aw_valid;
  logic w_valid;
  logic r_ready;
  logic running;
  logic ar_fire;
  logic aw_fire;
  logic w_fire;

  assign m_axi_arvalid = ar_valid && rst_async_n;
  assign m_axi_awvalid = aw_valid && rst_async_n;
  assign m_axi_wvalid = w_valid && rst_async_n;
  assign running = rst_async_n && !reset;
  assign m_axi_bready = running;
  assign m_axi_rready = r_ready && running;

  assign ar_fire = m_axi_arvalid && m_axi_arready;
  assign aw_fire = m_axi_awvalid && m_axi_awready;
  assign w_fire = m_axi_wvalid && m_axi_wready;

  // Write-backs
  logic wb_accept;
  logic b_done;
  logic wb_pending;
  logic [23:0] wb_pending_row;
  logic aw_valid_next;
  logic w_valid_next;

  assign wb_accept = wb_valid && wb_ready;
  assign aw_valid_next = wb_pending || (aw_valid && !aw_fire);
  assign w_valid_next = wb_pending || (w_valid && !w_fire);

  // Count write-backs from acceptance to B
  logic [7:0] wb_count;
  logic [7:0] wb_count_next;

  always_comb begin
    wb_count_next = wb_count;
    if (wb_accept && !b_done) begin
      wb_count_next = wb_count + 8'd1;
    end else if (b_done && !wb_accept) begin
      wb_count_next = wb_count - 8'd1;
    end
  end

  // Take the row and data, form the address in the next cycle, then offer
  // AW and W together, so W never leads AW. A new write-back is taken only
  // into an empty stage, which keeps wb_ready a flop and the address adder
  // between flops of this unit.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_pending <= 1'b0;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      wb_ready <= 1'b0;
      wb_count <= 8'd0;
    end else begin
      wb_pending <= wb_accept;
      aw_valid <= aw_valid_next;
      w_valid <= w_valid_next;
      wb_ready <= !wb_accept && !aw_valid_next && !w_valid_next && wb_count_next != 8'hFF;
      wb_count <= wb_count_next;
    end
  end

  // Split the address add as for reads
  logic [24:0] wb_low_sum;
  logic [39:29] wb_high_sum;

  assign wb_low_sum = {1'b0, output_base[28:5]} + {1'b0, wb_pending_row};
  assign wb_high_sum = wb_low_sum[24] ? output_base[39:29] + 11'd1 : output_base[39:29];

  always_ff @(posedge clk) begin
    if (wb_accept) begin
      wb_pending_row <= wb_row;
      m_axi_wdata <= wb_data;
    end
    if (wb_pending) begin
      m_axi_awaddr[39:5] <= {wb_high_sum, wb_low_sum[23:0]};
    end
  end

  assign wb_idle = wb_count == 8'd0;

  // Register the B channel
  logic b_valid_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid_in <= 1'b0;
    end else begin
      b_valid_in <= m_axi_bvalid && m_axi_bready;
    end
  end

  assign b_done = b_valid_in;

  // Read-after-write guard

  // Keep the rows of the four oldest outstanding write-backs in order of
  // acceptance. B responses return in that order because every AWID is 0.
  // Rows beyond the four are not kept, so a refill taken while any such
  // write-back is outstanding waits for the B of every earlier write-back.
  logic [23:0] guard_row [4];
  logic [3:0] guard_used;
  logic [1:0] guard_head;
  logic [1:0] guard_tail;
  logic guard_overflow;
  logic guard_push;
  logic guard_pop;

  assign guard_push = wb_accept && (!(&guard_used) || guard_pop) && !guard_overflow;
  assign guard_pop = b_done && (|guard_used);

  logic [3:0] guard_used_next;
  logic guard_overflow_next;

  always_comb begin
    guard_used_next = guard_used;
    if (guard_pop) begin
      guard_used_next[guard_tail] = 1'b0;
    end
    if (guard_push) begin
      guard_used_next[guard_head] = 1'b1;
    end
  end

  assign guard_overflow_next = (guard_overflow || (wb_accept && !guard_push)) && wb_count_next != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      guard_used <= '0;
      guard_head <= 2'd0;
      guard_tail <= 2'd0;
      guard_overflow <= 1'b0;
    end else begin
      guard_used <= guard_used_next;
      guard_overflow <= guard_overflow_next;
      if (guard_push) begin
        guard_head <= guard_head + 2'd1;
      end
      if (guard_pop) begin
        guard_tail <= guard_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (guard_push) begin
      guard_row[guard_head] <= wb_row;
    end
  end

  // Read requests

  // Hold the refill until its row is clear of write-backs
  logic        refill_pending;
  logic [23:0] refill_hold_row;
  logic        refill_clear;
  logic        refill_accept;
  logic        refill_go;
  logic        refill_pending_next;
  logic [23:0] refill_row_next;
  logic        refill_blocked_next;
  logic [7:0]  refill_wait;
  logic [7:0]  refill_wait_next;

  assign refill_accept = refill_valid && refill_ready;
  assign refill_pending_next = refill_accept || (refill_pending && !refill_go);
  assign refill_row_next = refill_accept ? refill_row : refill_hold_row;

  // Count down the earlier write-backs when some of them are not kept
  always_comb begin
    refill_wait_next = refill_wait;
    if (refill_accept) begin
      refill_wait_next = guard_overflow_next ? wb_count_next : 8'd0;
    end else if (b_done && refill_wait != 8'd0) begin
      refill_wait_next = refill_wait - 8'd1;
    end
  end

  // Compare against the guard as it stands after this edge, so that a
  // write-back taken on the same edge as the refill is seen
  always_comb begin
    refill_blocked_next = refill_wait_next != 8'd0;
    for (int i = 0; i < 4; i++) begin
      if (guard_used[i] && !(guard_pop && guard_tail == 2'(i)) && guard_row[i] == refill_row_next) begin
        refill_blocked_next = 1'b1;
      end
    end
    if (guard_push && wb_row == refill_row_next) begin
      refill_blocked_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pending <= 1'b0;
      refill_clear <= 1'b0;
      refill_wait <= 8'd0;
    end else begin
      refill_pending <= refill_pending_next;
      refill_wait <= refill_wait_next;
      refill_clear <= refill_pending_next && !refill_blocked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_accept) begin
      refill_hold_row <= refill_row;
    end
  end

  assign refill_ready = !refill_pending;

  // Hold one fill and one weight request
  logic        fill_hold_valid;
  logic [2:0]  fill_hold_id;
  logic [21:0] fill_hold_line;
  logic        wgt_hold_valid;
  logic [7:0]  wgt_hold_offset;
  logic        fill_accept;
  logic        wgt_accept;

  assign fill_req_ready = !fill_hold_valid;
  assign wgt_req_ready = !wgt_hold_valid;
  assign fill_accept = fill_req_valid && fill_req_ready;
  assign wgt_accept = wgt_req_valid && wgt_req_ready;

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_hold_id <= fill_req_id;
      fill_hold_line <= fill_req_line;
    end
    if (wgt_accept) begin
      wgt_hold_offset <= wgt_req_offset;
    end
  end

  // Arbitrate: refill first, because it holds the pipeline, then weights,
  // then fills. Refills and weights are one at a time, so fills cannot
  // starve.
  logic ar_load;
  logic wgt_go;
  logic fill_go;

  assign ar_load = !ar_valid || ar_fire;
  assign refill_go = ar_load && refill_clear;
  assign wgt_go = ar_load && !refill_clear && wgt_hold_valid;
  assign fill_go = ar_load && !refill_clear && !wgt_hold_valid && fill_hold_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_hold_valid <= 1'b0;
      wgt_hold_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      fill_hold_valid <= fill_accept || (fill_hold_valid && !fill_go);
      wgt_hold_valid <= wgt_accept || (wgt_hold_valid && !wgt_go);
      if (ar_load) begin
        ar_valid <= refill_clear || wgt_hold_valid || fill_hold_valid;
      end
    end
  end

  // Form the address with one adder shared by the three sources. Offsets
  // are at most 24 bits wide, so only address bits 28:5 carry; the bits
  // above take the base or the base plus one, which keeps the carry chain
  // at 24 bits.
  logic [39:5] base_select;
  logic [23:0] offset_select;
  logic [24:0] low_sum;
  logic [39:29] high_sum;

  always_comb begin
    base_select = feature_base;
    offset_select = 24'(fill_hold_line);
    if (refill_clear) begin
      base_select = output_base;
      offset_select = refill_hold_row;
    end else if (wgt_hold_valid) begin
      base_select = {weight_base, 1'b0};
      offset_select = {15'h0, wgt_hold_offset, 1'b0};
    end
  end

  assign low_sum = {1'b0, base_select[28:5]} + {1'b0, offset_select};
  assign high_sum = low_sum[24] ? base_select[39:29] + 11'd1 : base_select[39:29];

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_araddr[39:5] <= {high_sum, low_sum[23:0]};
      m_axi_arlen[0] <= !refill_clear && wgt_hold_valid;
      if (refill_clear) begin
        m_axi_arid <= ID_REFILL;
      end else if (wgt_hold_valid) begin
        m_axi_arid <= ID_WEIGHTS;
      end else begin
        m_axi_arid <= {1'b0, fill_hold_id};
      end
    end
  end

  // Read data

  // Register the R channel. A fill beat waits here while the fill register
  // is full, which rready allows for by dropping as soon as that register
  // fills.
  logic         r_valid_in;
  logic [3:0]   r_id_in;
  logic [255:0] r_data_in;
  logic         r_last_in;
  logic         r_is_fill;
  logic         r_stall;
  logic         fill_load;
  logic         fill_valid_next;

  assign r_is_fill = !r_id_in[3];
  assign r_stall = r_valid_in && r_is_fill && fill_data_valid && !fill_data_ready;
  assign fill_load = r_valid_in && r_is_fill && !r_stall;
  assign fill_valid_next = fill_load || (fill_data_valid && !fill_data_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_in <= 1'b0;
      fill_data_valid <= 1'b0;
    end else begin
      r_valid_in <= (m_axi_rvalid && m_axi_rready) || r_stall;
      fill_data_valid <= fill_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    r_ready <= !fill_valid_next;
    if (!r_stall) begin
      r_id_in <= m_axi_rid;
      r_data_in <= m_axi_rdata;
      r_last_in <= m_axi_rlast;
    end
    if (fill_load) begin
      fill_data_id <= r_id_in[2:0];
      fill_data <= r_data_in;
    end
  end

  // Pass weight and refill beats on as single-cycle pulses
  assign wgt_data_valid = r_valid_in && r_id_in == ID_WEIGHTS;
  assign wgt_data_beat = r_last_in;
  assign wgt_data = r_data_in;
  assign refill_data_valid = r_valid_in && r_id_in == ID_REFILL;
  assign refill_data = r_data_in;

  // Count reads from AR to the last beat
  logic       r_done;
  logic [3:0] read_count;

  assign r_done = r_valid_in && !r_stall && r_last_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 4'd0;
    end else if (ar_fire && !r_done) begin
      read_count <= read_count + 4'd1;
    end else if (r_done && !ar_fire) begin
      read_count <= read_count - 4'd1;
    end
  end

  assign axi_idle = !ar_valid && !fill_hold_valid && !wgt_hold_valid && !refill_pending && read_count == 4'd0 && !fill_data_valid;

  // Report each error response, one cycle after its handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= (m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'd0) || (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'd0);
    end
  end

endmodule
