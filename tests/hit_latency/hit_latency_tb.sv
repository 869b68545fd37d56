// Hit latency testbench
`timescale 1ns/1ps

module hit_latency_tb;

  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FEATURE_LO = 8'h10;
  localparam logic [7:0] REG_FEATURE_HI = 8'h14;
  localparam logic [7:0] REG_WEIGHT_LO = 8'h18;
  localparam logic [7:0] REG_WEIGHT_HI = 8'h1C;
  localparam logic [7:0] REG_OUTPUT_LO = 8'h20;
  localparam logic [7:0] REG_OUTPUT_HI = 8'h24;
  localparam logic [7:0] REG_OFFSET_COUNT = 8'h28;
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam int PAIRS = 24;

  int  limit = 12;
  real period_ns = 1.0;
  int  errors = 0;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         pair_valid = 0;
  logic [63:0]  pair_data = '0;

  wire          pair_ready;
  wire  [3:0]   awid;
  wire  [39:0]  awaddr;
  wire  [7:0]   awlen;
  wire  [2:0]   awsize;
  wire  [1:0]   awburst;
  wire          awvalid;
  wire          awready;
  wire  [255:0] wdata;
  wire  [31:0]  wstrb;
  wire          wlast;
  wire          wvalid;
  wire          wready;
  wire  [3:0]   bid;
  wire  [1:0]   bresp;
  wire          bvalid;
  wire          bready;
  wire  [3:0]   arid;
  wire  [39:0]  araddr;
  wire  [7:0]   arlen;
  wire  [2:0]   arsize;
  wire  [1:0]   arburst;
  wire          arvalid;
  wire          arready;
  wire  [3:0]   rid;
  wire  [255:0] rdata;
  wire  [1:0]   rresp;
  wire          rlast;
  wire          rvalid;
  wire          rready;
  wire          ring_in_valid;
  wire  [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [16:0]  scan_out;

  scu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  scu_axi_memory u_memory (
    .clk (clk), .rst_n (rst_n),
    .awid (awid), .awaddr (awaddr), .awlen (awlen), .awsize (awsize), .awburst (awburst),
    .awvalid (awvalid), .awready (awready),
    .wdata (wdata), .wstrb (wstrb), .wlast (wlast), .wvalid (wvalid), .wready (wready),
    .bid (bid), .bresp (bresp), .bvalid (bvalid), .bready (bready),
    .arid (arid), .araddr (araddr), .arlen (arlen), .arsize (arsize), .arburst (arburst),
    .arvalid (arvalid), .arready (arready),
    .rid (rid), .rdata (rdata), .rresp (rresp), .rlast (rlast), .rvalid (rvalid), .rready (rready)
  );

  scu_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Write enable and address of each output macro
  wire [3:0] row_write;
  wire [6:0] row_address [4];

  assign row_write[0] = dut.u_ocache.g_macro[0].u_rows.u_macro.wen_in;
  assign row_write[1] = dut.u_ocache.g_macro[1].u_rows.u_macro.wen_in;
  assign row_write[2] = dut.u_ocache.g_macro[2].u_rows.u_macro.wen_in;
  assign row_write[3] = dut.u_ocache.g_macro[3].u_rows.u_macro.wen_in;
  assign row_address[0] = dut.u_ocache.g_macro[0].u_rows.u_macro.waddr_in;
  assign row_address[1] = dut.u_ocache.g_macro[1].u_rows.u_macro.waddr_in;
  assign row_address[2] = dut.u_ocache.g_macro[2].u_rows.u_macro.waddr_in;
  assign row_address[3] = dut.u_ocache.g_macro[3].u_rows.u_macro.waddr_in;

  // Pair being measured
  longint cycle = 0;
  bit     measuring = 0;
  longint taken_cycle = 0;
  int     measured_row = 0;
  int     written [4];
  bit     pair_taken = 0;

  function automatic void fail(input string message);
    errors++;
    $display("HIT LATENCY FAIL: %0t ns: %s", $time, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (pair_valid && pair_ready) begin
      pair_taken = 1;
      taken_cycle = cycle;
    end
    if (measuring) begin
      for (int m = 0; m < 4; m++) begin
        // Count the accept cycle as cycle 0, so a write on the edge that ends cycle 10 takes 11 cycles
        if (row_write[m] && row_address[m] == 7'(measured_row) && written[m] < 0 && cycle > taken_cycle) begin
          written[m] = int'(cycle - taken_cycle) + 1;
        end
      end
    end
  end

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [47:0] response;
    bit dropped;
    u_ring.request(OP_WRITE, addr, data, response, dropped);
    if (dropped || response[47:44] != 4'h9) fail($sformatf("write to %h answered %h", addr, response));
  endtask

  // Offer one word and wait until it is taken
  task automatic send_pair(input int in_row, input int out_row, input bit last);
    @(negedge clk);
    pair_valid = 1;
    pair_data = {last, 15'h0, 24'(out_row), 24'(in_row)};
    pair_taken = 0;
    while (!pair_taken) @(negedge clk);
    pair_valid = 0;
  endtask

  initial begin
    int in_rows [PAIRS];
    int out_rows [PAIRS];
    int worst;
    logic [47:0] response;
    bit dropped;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #1.37;
        forever #2.0 ring_clk = ~ring_clk;
      end
    join_none

    // Reset both domains
    repeat (3) @(posedge clk);
    u_memory.checks = 1;
    u_ring.checks = 1;
    u_memory.read_latency = 10;
    #20.3;
    rst_n = 1;
    #1.7;
    ring_rst_n = 1;
    repeat (20) @(posedge clk);

    // One offset over eight lines and eight output rows
    ring_write(REG_FEATURE_LO, 32'h0010_0000);
    ring_write(REG_FEATURE_HI, 32'h0000_0001);
    ring_write(REG_WEIGHT_LO, 32'h0020_0000);
    ring_write(REG_WEIGHT_HI, 32'h0000_0002);
    ring_write(REG_OUTPUT_LO, 32'h0030_0000);
    ring_write(REG_OUTPUT_HI, 32'h0000_0003);
    ring_write(REG_OFFSET_COUNT, 32'h0000_0001);
    ring_write(REG_CONTROL, 32'h0000_0003);
    $display("hit_latency: warming 8 feature lines and 8 output rows");
    for (int i = 0; i < 8; i++) send_pair(4 * (i * 9 + 3), 17 * i + 5, 0);
    repeat (300) @(posedge clk);

    // Warm hits, one at a time so that nothing contends
    $display("hit_latency: %0d warm hits, cycles from the accept cycle to the one that ends with the macro write", PAIRS);
    worst = 0;
    for (int p = 0; p < PAIRS; p++) begin
      int latency;
      in_rows[p] = 4 * ((p % 8) * 9 + 3) + (p % 4);
      out_rows[p] = 17 * ((p * 3) % 8) + 5;
      measured_row = out_rows[p] & 127;
      foreach (written[m]) written[m] = -1;
      measuring = 1;
      send_pair(in_rows[p], out_rows[p], p == PAIRS - 1);
      repeat (30) @(posedge clk);
      measuring = 0;
      latency = 0;
      foreach (written[m]) begin
        if (written[m] < 0) latency = 1000;
        else if (written[m] > latency) latency = written[m];
      end
      if (latency >= 1000) begin
        fail($sformatf("pair %0d (row %0d): no write of its output row within 30 cycles", p, out_rows[p]));
      end else begin
        $display("hit_latency: pair %0d in row %0d out row %0d: %0d cycles (macros %0d %0d %0d %0d)", p, in_rows[p],
                 out_rows[p], latency, written[0], written[1], written[2], written[3]);
      end
      if (latency > worst) worst = latency;
    end

    // Let the layer finish
    for (int poll = 0; poll < 100; poll++) begin
      u_ring.request(OP_READ, REG_STATUS, 32'h0, response, dropped);
      if (response[1]) break;
      repeat (50) @(posedge clk);
    end
    if (!response[1]) fail("layer not done");
    if (u_memory.errors + u_ring.errors > 0) fail("memory or ring checks failed");

    $display("hit_latency: maximum %0d cycles, limit %0d", worst, limit);
    if (worst > limit) fail($sformatf("hit latency %0d cycles is above the limit of %0d", worst, limit));
    if (errors == 0) begin
      $display("HIT LATENCY PASS");
    end else begin
      $display("HIT LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("HIT LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
