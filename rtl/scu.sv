// Sparse convolution unit

module scu #(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [63:0]  pair_data,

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
  input  logic [3:0]   m_axi_bid,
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

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_async_n;
  logic core_reset;

  scu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync    (core_reset)
  );

  // Ring reset
  logic ring_rst_async_n;
  logic ring_reset_unused;

  scu_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (ring_rst_async_n),
    .rst_sync    (ring_reset_unused)
  );

  // Ring request and response between the clocks
  logic        cfg_req;
  logic [3:0]  cfg_req_op;
  logic [7:0]  cfg_req_addr;
  logic [31:0] cfg_req_data;
  logic        cfg_ack;
  logic [3:0]  cfg_resp_op;
  logic [31:0] cfg_resp_data;

  scu_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_async_n (ring_rst_async_n),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .req              (cfg_req),
    .req_op           (cfg_req_op),
    .req_addr         (cfg_req_addr),
    .req_data         (cfg_req_data),
    .ack              (cfg_ack),
    .resp_op          (cfg_resp_op),
    .resp_data        (cfg_resp_data)
  );

  // Registers and layer control
  logic        layer_start;
  logic        invalidate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        layer_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:5] feature_base;
  logic [39:6] weight_base;
  logic [39:5] output_base;
  logic [7:0]  offset_count;
  logic        ingress_done;
  logic        pipe_idle;
  logic        flush_start;
  logic        flush_done;
  logic        axi_error;

  scu_cfg u_cfg (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .req           (cfg_req),
    .req_op        (cfg_req_op),
    .req_addr      (cfg_req_addr),
    .req_data      (cfg_req_data),
    .ack           (cfg_ack),
    .resp_op       (cfg_resp_op),
    .resp_data     (cfg_resp_data),
    .layer_start   (layer_start),
    .invalidate    (invalidate),
    .layer_busy    (layer_busy),
    .feature_base  (feature_base),
    .weight_base   (weight_base),
    .output_base   (output_base),
    .offset_count  (offset_count),
    .ingress_done  (ingress_done),
    .pipe_idle     (pipe_idle),
    .flush_start   (flush_start),
    .flush_done    (flush_done),
    .axi_error     (axi_error)
  );

  // Picked pair at the output tag stage (cycle 4)
  logic        issue_valid;
  logic [23:0] issue_out_row;
  logic        issue_hold;
  logic        hold_known;

  // Feature row, registered at the end of cycle 5
  logic        row_valid;
  logic [63:0] row_data;
  logic        row_bank;

  // Weight banks
  logic [511:0] weights0;
  logic [511:0] weights1;

  // A pair has left the multipliers
  logic        mult_done;
  logic        mult_done_bank;

  // Output row write-back and refill
  logic         wb_valid;
  logic         wb_ready;
  logic [23:0]  wb_row;
  logic [255:0] wb_data;
  logic         wb_idle;
  logic         refill_valid;
  logic         refill_ready;
  logic [23:0]  refill_row;
  logic         refill_data_valid;
  logic [255:0] refill_data;

  logic         front_idle;
  logic         ocache_idle;

  assign pipe_idle = front_idle && ocache_idle;

  // Ingress
  logic [1:0]   bank_open;
  logic         offset_close;
  logic         lookup_valid;
  logic         lookup_ready;
  logic [23:0]  lookup_row;
  logic [23:0]  lookup_out_row;
  logic         lookup_weight_bank;
  logic         ingress_idle;

  scu_pair_in u_pair_in (
    .clk                (clk),
    .reset              (core_reset),
    .pair_valid         (pair_valid),
    .pair_ready         (pair_ready),
    .pair_data          (pair_data),
    .layer_start        (layer_start),
    .offset_count       (offset_count),
    .ingress_done       (ingress_done),
    .bank_open          (bank_open),
    .offset_close       (offset_close),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_row         (lookup_row),
    .lookup_out_row     (lookup_out_row),
    .lookup_weight_bank (lookup_weight_bank),
    .ingress_idle       (ingress_idle)
  );

  // Weights
  logic         wgt_req_valid;
  logic         wgt_req_ready;
  logic [7:0]   wgt_req_offset;
  logic         wgt_data_valid;
  logic         wgt_data_beat;
  logic [255:0] wgt_data;
  logic         weights_idle;

  scu_weights u_weights (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .layer_start    (layer_start),
    .offset_count   (offset_count),
    .pair_sent      (lookup_valid && lookup_ready),
    .offset_close   (offset_close),
    .pair_bank      (lookup_weight_bank),
    .mult_done      (mult_done),
    .mult_done_bank (mult_done_bank),
    .bank_open      (bank_open),
    .wgt_req_valid  (wgt_req_valid),
    .wgt_req_ready  (wgt_req_ready),
    .wgt_req_offset (wgt_req_offset),
    .wgt_data_valid (wgt_data_valid),
    .wgt_data_beat  (wgt_data_beat),
    .wgt_data       (wgt_data),
    .weights0       (weights0),
    .weights1       (weights1),
    .weights_idle   (weights_idle)
  );

  // Scheduler
  logic         tag_read;
  logic [7:0]   tag_read_set;
  logic         line_valid;
  logic [13:0]  line_tag;
  logic         tag_write;
  logic [7:0]   tag_write_set;
  logic [13:0]  tag_write_tag;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [2:0]   fill_req_id;
  logic [21:0]  fill_req_line;
  logic         install_pending;
  logic         install_done;
  logic [2:0]   install_id;
  logic [7:0]   install_set;
  logic [7:0]   issue_set;
  logic [1:0]   issue_feature_bank;
  logic         issue_weight_bank;
  logic         sched_idle;

  scu_sched #(
    .COLUMNS (COLUMNS)
  ) u_sched (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_row         (lookup_row),
    .lookup_out_row     (lookup_out_row),
    .lookup_weight_bank (lookup_weight_bank),
    .tag_read           (tag_read),
    .tag_read_set       (tag_read_set),
    .line_valid         (line_valid),
    .line_tag           (line_tag),
    .tag_write          (tag_write),
    .tag_write_set      (tag_write_set),
    .tag_write_tag      (tag_write_tag),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_id        (fill_req_id),
    .fill_req_line      (fill_req_line),
    .install_pending    (install_pending),
    .install_done       (install_done),
    .install_id         (install_id),
    .install_set        (install_set),
    .issue_valid        (issue_valid),
    .issue_hold         (issue_hold),
    .issue_out_row      (issue_out_row),
    .issue_set          (issue_set),
    .issue_feature_bank (issue_feature_bank),
    .issue_weight_bank  (issue_weight_bank),
    .sched_idle         (sched_idle)
  );

  // Feature cache
  logic         fill_data_valid;
  logic         fill_data_ready;
  logic [2:0]   fill_data_id;
  logic [255:0] fill_data;
  logic         fcache_idle;

  scu_fcache u_fcache (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .invalidate         (invalidate),
    .tag_read           (tag_read),
    .tag_read_set       (tag_read_set),
    .line_valid         (line_valid),
    .line_tag           (line_tag),
    .tag_write          (tag_write),
    .tag_write_set      (tag_write_set),
    .tag_write_tag      (tag_write_tag),
    .issue_valid        (issue_valid),
    .issue_hold         (issue_hold),
    .hold_known         (hold_known),
    .issue_set          (issue_set),
    .issue_feature_bank (issue_feature_bank),
    .issue_weight_bank  (issue_weight_bank),
    .fill_data_valid    (fill_data_valid),
    .fill_data_ready    (fill_data_ready),
    .fill_data_id       (fill_data_id),
    .fill_data          (fill_data),
    .install_pending    (install_pending),
    .install_done       (install_done),
    .install_id         (install_id),
    .install_set        (install_set),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_bank           (row_bank),
    .fcache_idle        (fcache_idle)
  );

  // AXI master
  logic         axi_idle;

  scu_axi u_axi (
    .clk               (clk),
    .reset             (core_reset),
    .rst_async_n       (core_rst_async_n),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .feature_base      (feature_base),
    .weight_base       (weight_base),
    .output_base       (output_base),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_id       (fill_req_id),
    .fill_req_line     (fill_req_line),
    .fill_data_valid   (fill_data_valid),
    .fill_data_ready   (fill_data_ready),
    .fill_data_id      (fill_data_id),
    .fill_data         (fill_data),
    .wgt_req_valid     (wgt_req_valid),
    .wgt_req_ready     (wgt_req_ready),
    .wgt_req_offset    (wgt_req_offset),
    .wgt_data_valid    (wgt_data_valid),
    .wgt_data_beat     (wgt_data_beat),
    .wgt_data          (wgt_data),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_row            (wb_row),
    .wb_data           (wb_data),
    .wb_idle           (wb_idle),
    .refill_valid      (refill_valid),
    .refill_ready      (refill_ready),
    .refill_row        (refill_row),
    .refill_data_valid (refill_data_valid),
    .refill_data       (refill_data),
    .axi_idle          (axi_idle),
    .axi_error         (axi_error)
  );

  assign front_idle = ingress_idle && sched_idle && fcache_idle && weights_idle && axi_idle;

  // MAC array
  logic                  sum_valid;
  logic [8*19-1:0]       sums;

  scu_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_bank       (row_bank),
    .weights0       (weights0),
    .weights1       (weights1),
    .mult_done      (mult_done),
    .mult_done_bank (mult_done_bank),
    .sum_valid      (sum_valid),
    .sums           (sums)
  );

  // Output cache
  scu_ocache #(
    .COLUMNS (COLUMNS)
  ) u_ocache (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .invalidate        (invalidate),
    .issue_valid       (issue_valid),
    .issue_out_row     (issue_out_row),
    .issue_hold        (issue_hold),
    .hold_known        (hold_known),
    .sum_valid         (sum_valid),
    .sums              (sums),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_row            (wb_row),
    .wb_data           (wb_data),
    .wb_idle           (wb_idle),
    .refill_valid      (refill_valid),
    .refill_ready      (refill_ready),
    .refill_row        (refill_row),
    .refill_data_valid (refill_data_valid),
    .refill_data       (refill_data),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .ocache_idle       (ocache_idle)
  );

endmodule
