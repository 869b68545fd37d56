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
  input  logic [16:0]  scan_in,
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
  logic        layer_busy;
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

  // Front end: ingress, scheduler, feature cache, weights and AXI master.
  // The signals below cross into the output cache and the MAC array.

  // Picked pair at the output tag stage (cycle 4)
  logic        issue_valid;
  logic [23:0] issue_out_row;
  logic        issue_hold;

  // Feature row at cycle 5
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

  scu_front #(
    .COLUMNS (COLUMNS)
  ) u_front (
    .clk               (clk),
    .reset             (core_reset),
    .rst_async_n       (core_rst_async_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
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
    .layer_start       (layer_start),
    .invalidate        (invalidate),
    .feature_base      (feature_base),
    .weight_base       (weight_base),
    .output_base       (output_base),
    .offset_count      (offset_count),
    .ingress_done      (ingress_done),
    .front_idle        (front_idle),
    .axi_error         (axi_error),
    .issue_valid       (issue_valid),
    .issue_out_row     (issue_out_row),
    .issue_hold        (issue_hold),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_bank          (row_bank),
    .weights0          (weights0),
    .weights1          (weights1),
    .mult_done         (mult_done),
    .mult_done_bank    (mult_done_bank),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_row            (wb_row),
    .wb_data           (wb_data),
    .wb_idle           (wb_idle),
    .refill_valid      (refill_valid),
    .refill_ready      (refill_ready),
    .refill_row        (refill_row),
    .refill_data_valid (refill_data_valid),
    .refill_data       (refill_data)
  );

  // MAC array
  logic                  sum_valid;
  logic [8*19-1:0]       sums;

  scu_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk            (clk),
    .reset          (core_reset),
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
