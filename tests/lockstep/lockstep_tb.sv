// Lockstep simulation of the RTL and the netlist

`timescale 1ns / 1ps

module lockstep_tb;

  // Registers and ring op codes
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
  localparam logic [3:0] OP_READ_OK = 4'h8;
  localparam logic [3:0] OP_WRITE_OK = 4'h9;
  localparam logic [3:0] OP_REJECTED = 4'hC;

  localparam real RESET_NS = 16.0;
  localparam longint LAYER_LIMIT = 200000;
  localparam longint PROGRESS_STEP = 20000;
  localparam int TRAILING_CYCLES = 16;

  // Run settings
  int          seed = 1;
  longint      cycles = 100000;
  string       start_state = "zero";
  real         ring_phase = 0.11;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  // Shared inputs
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        pair_valid = 1'b0;
  logic [63:0] pair_data = '0;

  wire         m_axi_awready;
  wire         m_axi_wready;
  wire [3:0]   m_axi_bid;
  wire [1:0]   m_axi_bresp;
  wire         m_axi_bvalid;
  wire         m_axi_arready;
  wire [3:0]   m_axi_rid;
  wire [255:0] m_axi_rdata;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         ring_in_valid;
  wire [47:0]  ring_in_data;

  // RTL outputs
  wire         rtl_pair_ready;
  wire [3:0]   rtl_m_axi_awid;
  wire [39:0]  rtl_m_axi_awaddr;
  wire [7:0]   rtl_m_axi_awlen;
  wire [2:0]   rtl_m_axi_awsize;
  wire [1:0]   rtl_m_axi_awburst;
  wire         rtl_m_axi_awvalid;
  wire [255:0] rtl_m_axi_wdata;
  wire [31:0]  rtl_m_axi_wstrb;
  wire         rtl_m_axi_wlast;
  wire         rtl_m_axi_wvalid;
  wire         rtl_m_axi_bready;
  wire [3:0]   rtl_m_axi_arid;
  wire [39:0]  rtl_m_axi_araddr;
  wire [7:0]   rtl_m_axi_arlen;
  wire [2:0]   rtl_m_axi_arsize;
  wire [1:0]   rtl_m_axi_arburst;
  wire         rtl_m_axi_arvalid;
  wire         rtl_m_axi_rready;
  wire         rtl_ring_out_valid;
  wire [47:0]  rtl_ring_out_data;
  wire [16:0]  rtl_scan_out;

  // Netlist outputs
  wire         netlist_pair_ready;
  wire [3:0]   netlist_m_axi_awid;
  wire [39:0]  netlist_m_axi_awaddr;
  wire [7:0]   netlist_m_axi_awlen;
  wire [2:0]   netlist_m_axi_awsize;
  wire [1:0]   netlist_m_axi_awburst;
  wire         netlist_m_axi_awvalid;
  wire [255:0] netlist_m_axi_wdata;
  wire [31:0]  netlist_m_axi_wstrb;
  wire         netlist_m_axi_wlast;
  wire         netlist_m_axi_wvalid;
  wire         netlist_m_axi_bready;
  wire [3:0]   netlist_m_axi_arid;
  wire [39:0]  netlist_m_axi_araddr;
  wire [7:0]   netlist_m_axi_arlen;
  wire [2:0]   netlist_m_axi_arsize;
  wire [1:0]   netlist_m_axi_arburst;
  wire         netlist_m_axi_arvalid;
  wire         netlist_m_axi_rready;
  wire         netlist_ring_out_valid;
  wire [47:0]  netlist_ring_out_data;
  wire [16:0]  netlist_scan_out;

  scu rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_ready     (rtl_pair_ready),
    .pair_data      (pair_data),
    .m_axi_awid     (rtl_m_axi_awid),
    .m_axi_awaddr   (rtl_m_axi_awaddr),
    .m_axi_awlen    (rtl_m_axi_awlen),
    .m_axi_awsize   (rtl_m_axi_awsize),
    .m_axi_awburst  (rtl_m_axi_awburst),
    .m_axi_awvalid  (rtl_m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (rtl_m_axi_wdata),
    .m_axi_wstrb    (rtl_m_axi_wstrb),
    .m_axi_wlast    (rtl_m_axi_wlast),
    .m_axi_wvalid   (rtl_m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (rtl_m_axi_bready),
    .m_axi_arid     (rtl_m_axi_arid),
    .m_axi_araddr   (rtl_m_axi_araddr),
    .m_axi_arlen    (rtl_m_axi_arlen),
    .m_axi_arsize   (rtl_m_axi_arsize),
    .m_axi_arburst  (rtl_m_axi_arburst),
    .m_axi_arvalid  (rtl_m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (rtl_m_axi_rready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (rtl_ring_out_valid),
    .ring_out_data  (rtl_ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (rtl_scan_out)
  );

  scu_netlist netlist (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_ready     (netlist_pair_ready),
    .pair_data      (pair_data),
    .m_axi_awid     (netlist_m_axi_awid),
    .m_axi_awaddr   (netlist_m_axi_awaddr),
    .m_axi_awlen    (netlist_m_axi_awlen),
    .m_axi_awsize   (netlist_m_axi_awsize),
    .m_axi_awburst  (netlist_m_axi_awburst),
    .m_axi_awvalid  (netlist_m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (netlist_m_axi_wdata),
    .m_axi_wstrb    (netlist_m_axi_wstrb),
    .m_axi_wlast    (netlist_m_axi_wlast),
    .m_axi_wvalid   (netlist_m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (netlist_m_axi_bready),
    .m_axi_arid     (netlist_m_axi_arid),
    .m_axi_araddr   (netlist_m_axi_araddr),
    .m_axi_arlen    (netlist_m_axi_arlen),
    .m_axi_arsize   (netlist_m_axi_arsize),
    .m_axi_arburst  (netlist_m_axi_arburst),
    .m_axi_arvalid  (netlist_m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (netlist_m_axi_rready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (netlist_ring_out_valid),
    .ring_out_data  (netlist_ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (netlist_scan_out)
  );

  // The memory and the ring master answer the RTL alone, so that the stimulus never depends on the netlist
  scu_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (rtl_m_axi_awid),
    .awaddr  (rtl_m_axi_awaddr),
    .awlen   (rtl_m_axi_awlen),
    .awsize  (rtl_m_axi_awsize),
    .awburst (rtl_m_axi_awburst),
    .awvalid (rtl_m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (rtl_m_axi_wdata),
    .wstrb   (rtl_m_axi_wstrb),
    .wlast   (rtl_m_axi_wlast),
    .wvalid  (rtl_m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (rtl_m_axi_bready),
    .arid    (rtl_m_axi_arid),
    .araddr  (rtl_m_axi_araddr),
    .arlen   (rtl_m_axi_arlen),
    .arsize  (rtl_m_axi_arsize),
    .arburst (rtl_m_axi_arburst),
    .arvalid (rtl_m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (rtl_m_axi_rready)
  );

  scu_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (rtl_ring_out_valid),
    .ring_out_data  (rtl_ring_out_data)
  );

  // Counts
  bit     comparing = 1'b0;
  longint cycle = 0;
  int     mismatches = 0;
  longint first_cycle = 0;
  string  first_mismatch = "";
  int     bench_errors = 0;
  string  stall = "";
  int     layers = 0;
  longint words_taken = 0;
  longint pairs_taken = 0;
  longint pairs_issued = 0;
  longint ring_requests = 0;
  longint rejected = 0;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit percent(input int value);
    return random_below(100) < value;
  endfunction

  // Compare one port and keep the first mismatch
  function automatic void compare(input string port, input logic [255:0] rtl_value, input logic [255:0] netlist_value);
    if (rtl_value != netlist_value) begin
      mismatches++;
      if (mismatches == 1) begin
        first_cycle = cycle;
        first_mismatch = $sformatf("port %s cycle %0d (%0.1f ns) rtl %0h netlist %0h", port, cycle, $realtime,
                                   rtl_value, netlist_value);
      end
      if (mismatches <= 10) begin
        $display("lockstep: mismatch on %s in cycle %0d: rtl %0h, netlist %0h", port, cycle, rtl_value, netlist_value);
      end
    end
  endfunction

  function automatic void report_progress();
    $display("lockstep: cycle %0d, layer %0d, %0d pairs issued, %0d AR, %0d AW, %0d ring requests", cycle, layers,
             pairs_issued, u_memory.ar_count, u_memory.aw_count, ring_requests);
  endfunction

  // Print the counts and the verdict
  function automatic void finish_run();
    $display("lockstep: %0d cycles compared after reset", cycle);
    $display("lockstep: %0d layers, %0d pair words taken, %0d pairs taken, %0d pairs issued to the MAC array", layers,
             words_taken, pairs_taken, pairs_issued);
    $display("lockstep: %0d AR, %0d R beats, %0d AW, %0d W, %0d B, %0d R and %0d B error responses", u_memory.ar_count,
             u_memory.r_beats, u_memory.aw_count, u_memory.w_count, u_memory.b_count, u_memory.r_errors_taken,
             u_memory.b_errors_taken);
    $display("lockstep: %0d ring requests (%0d rejected), %0d words forwarded, %0d mismatching port samples",
             ring_requests, rejected, u_ring.words_forwarded, mismatches);
    if (mismatches > 0) begin
      $display("lockstep: FAIL %s", first_mismatch);
    end else if (stall != "") begin
      $display("lockstep: FAIL %s", stall);
    end else if (bench_errors + u_ring.errors > 0) begin
      $display("lockstep: FAIL %0d stimulus errors", bench_errors + u_ring.errors);
    end else if (pairs_issued == 0 || u_memory.aw_count == 0) begin
      $display("lockstep: FAIL the MAC array was not exercised (%0d pairs issued, %0d AXI writes)", pairs_issued,
               u_memory.aw_count);
    end else begin
      $display("lockstep: PASS");
    end
    $finish;
  endfunction

  // Compare every output but scan_out in the middle of each clk cycle
  always @(negedge clk) begin
    if (comparing) begin
      compare("pair_ready", 256'(rtl_pair_ready), 256'(netlist_pair_ready));
      compare("m_axi_awid", 256'(rtl_m_axi_awid), 256'(netlist_m_axi_awid));
      compare("m_axi_awlen", 256'(rtl_m_axi_awlen), 256'(netlist_m_axi_awlen));
      compare("m_axi_awsize", 256'(rtl_m_axi_awsize), 256'(netlist_m_axi_awsize));
      compare("m_axi_awburst", 256'(rtl_m_axi_awburst), 256'(netlist_m_axi_awburst));
      compare("m_axi_awvalid", 256'(rtl_m_axi_awvalid), 256'(netlist_m_axi_awvalid));
      compare("m_axi_wstrb", 256'(rtl_m_axi_wstrb), 256'(netlist_m_axi_wstrb));
      compare("m_axi_wlast", 256'(rtl_m_axi_wlast), 256'(netlist_m_axi_wlast));
      compare("m_axi_wvalid", 256'(rtl_m_axi_wvalid), 256'(netlist_m_axi_wvalid));
      compare("m_axi_bready", 256'(rtl_m_axi_bready), 256'(netlist_m_axi_bready));
      compare("m_axi_arsize", 256'(rtl_m_axi_arsize), 256'(netlist_m_axi_arsize));
      compare("m_axi_arburst", 256'(rtl_m_axi_arburst), 256'(netlist_m_axi_arburst));
      compare("m_axi_arvalid", 256'(rtl_m_axi_arvalid), 256'(netlist_m_axi_arvalid));
      compare("m_axi_rready", 256'(rtl_m_axi_rready), 256'(netlist_m_axi_rready));
      compare("ring_out_valid", 256'(rtl_ring_out_valid), 256'(netlist_ring_out_valid));
      compare("ring_out_data", 256'(rtl_ring_out_data), 256'(netlist_ring_out_data));

      // The AR, AW and W payloads are registers without reset that load only with a request, so
      // they are compared only while their valid is high
      if (rtl_m_axi_arvalid) begin
        compare("m_axi_arid", 256'(rtl_m_axi_arid), 256'(netlist_m_axi_arid));
        compare("m_axi_araddr", 256'(rtl_m_axi_araddr), 256'(netlist_m_axi_araddr));
        compare("m_axi_arlen", 256'(rtl_m_axi_arlen), 256'(netlist_m_axi_arlen));
      end
      if (rtl_m_axi_awvalid) begin
        compare("m_axi_awaddr", 256'(rtl_m_axi_awaddr), 256'(netlist_m_axi_awaddr));
      end
      if (rtl_m_axi_wvalid) begin
        compare("m_axi_wdata", rtl_m_axi_wdata, netlist_m_axi_wdata);
      end

      // Count the rows that enter the multipliers
      if (rtl.u_mac_array.row_valid) pairs_issued++;

      cycle++;
      if (cycle % PROGRESS_STEP == 0) report_progress();
      if (cycle >= cycles || (mismatches > 0 && cycle >= first_cycle + TRAILING_CYCLES)) finish_run();
    end
  end

  // Offer each pair word until it is taken
  logic [63:0] pair_queue [$];
  int          pair_gap = 0;
  bit          pair_taken = 1'b0;

  always @(negedge clk) begin
    if (!pair_valid || pair_taken) begin
      pair_valid = 1'b0;
      pair_data = random64();
      if (pair_queue.size() > 0 && !percent(pair_gap)) begin
        pair_valid = 1'b1;
        pair_data = pair_queue[0];
      end
    end
    pair_taken = 1'b0;
  end

  always @(posedge clk) begin
    if (pair_valid && rtl_pair_ready) begin
      pair_taken = 1'b1;
      if (pair_queue.size() > 0) void'(pair_queue.pop_front());
      words_taken++;
      if (!pair_data[62]) pairs_taken++;
    end
  end

  // Ring access
  task automatic ring_request(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data,
                              output logic [47:0] response);
    bit dropped;
    u_ring.request(op, address, data, response, dropped);
    ring_requests++;
    if (response[47:44] == OP_REJECTED) rejected++;
    if (dropped) begin
      bench_errors++;
      $display("lockstep: ring request %h at %h dropped", op, address);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] response;
    ring_request(OP_WRITE, address, data, response);
    if (response[47:44] != OP_WRITE_OK) begin
      bench_errors++;
      $display("lockstep: write of %h to %h answered %h", data, address, response);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [47:0] response;
    ring_request(OP_READ, REG_STATUS, 32'h0, response);
    status = response[31:0];
    if (response[47:44] != OP_READ_OK) begin
      bench_errors++;
      $display("lockstep: STATUS read answered %h", response);
    end
  endtask

  // Draw hot lines in distinct feature sets and hot rows at distinct output indexes
  int hot_lines [24];
  int hot_rows [20];

  function automatic void draw_pools();
    int set_start;
    int index_start;
    set_start = random_below(256);
    index_start = random_below(128);
    foreach (hot_lines[i]) hot_lines[i] = (random_below(1 << 14) << 8) | ((set_start + 11 * i) & 255);
    foreach (hot_rows[i]) hot_rows[i] = (random_below(1 << 17) << 7) | ((index_start + 5 * i) & 127);
  endfunction

  function automatic int hot_input_row();
    return 4 * hot_lines[random_below(24)] + random_below(4);
  endfunction

  function automatic void add_pair(input int in_row, input int out_row);
    pair_queue.push_back({2'b00, 14'h0, out_row[23:0], in_row[23:0]});
  endfunction

  // Build the words of one layer
  function automatic void build_layer(input int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      int count;
      count = percent(5) ? 0 : 1 + random_below(100);
      for (int p = 0; p < count; p++) begin
        int kind;
        int in_row;
        int out_row;
        kind = random_below(100);
        in_row = hot_input_row();
        out_row = hot_rows[random_below(20)];
        if (kind < 10) begin
          // Miss on a line that shares its set with a hot line
          in_row = 4 * (hot_lines[random_below(24)] + 256 * (1 + random_below(3))) + random_below(4);
        end else if (kind < 16) begin
          // Conflict with a hot row at the same output index
          out_row = hot_rows[random_below(20)] ^ (128 << random_below(17));
        end else if (kind < 20) begin
          in_row = random_below(1 << 24);
        end else if (kind < 23) begin
          pair_queue.push_back({2'b01, 14'h0, 48'(random64())});
        end else if (kind < 27) begin
          // One output row at distances one and two
          add_pair(hot_input_row(), out_row);
          add_pair(hot_input_row(), hot_rows[random_below(20)]);
        end
        add_pair(in_row, out_row);
      end
      if (count == 0) begin
        pair_queue.push_back({2'b11, 14'h0, 48'(random64())});
      end else begin
        pair_queue[pair_queue.size() - 1][63] = 1'b1;
      end
    end
  endfunction

  function automatic logic [39:0] random_base(input logic [39:0] align);
    return 40'(random64()) & ~(align - 40'd1);
  endfunction

  // Run one layer to DONE, with reads and rejected writes on the ring meanwhile
  logic [39:0] feature_base = '0;

  task automatic run_layer();
    int          offsets;
    bit          invalidate;
    logic [39:0] weight_base;
    logic [39:0] output_base;
    logic [31:0] status;
    longint      start;

    layers++;
    offsets = percent(4) ? 0 : 1 + random_below(8);
    if (layers == 1 || percent(50)) draw_pools();
    invalidate = layers == 1 || percent(15);
    if (invalidate && percent(50)) feature_base = random_base(40'd32);
    weight_base = random_base(40'd64);
    output_base = random_base(40'd32);
    pair_gap = random_below(30);

    // Configure and start
    write_register(REG_FEATURE_LO, feature_base[31:0] | 32'(random_below(32)));
    write_register(REG_FEATURE_HI, {24'(random64()), feature_base[39:32]});
    write_register(REG_WEIGHT_LO, weight_base[31:0]);
    write_register(REG_WEIGHT_HI, {24'h0, weight_base[39:32]});
    write_register(REG_OUTPUT_LO, output_base[31:0]);
    write_register(REG_OUTPUT_HI, {24'h0, output_base[39:32]});
    write_register(REG_OFFSET_COUNT, 32'(offsets));
    build_layer(offsets);
    write_register(REG_CONTROL, {30'h0, invalidate, 1'b1});

    // Poll STATUS until DONE
    start = cycle;
    status = '0;
    while (!status[1]) begin
      logic [47:0] response;
      repeat (random_below(40)) @(posedge clk);
      if (percent(10)) begin
        ring_request(OP_READ, 8'(random64()), 32'h0, response);
      end else if (percent(5)) begin
        ring_request(OP_WRITE, REG_OUTPUT_LO, 32'(random64()), response);
      end
      read_status(status);
      if (status[2] && percent(30)) write_register(REG_STATUS, 32'h4);
      if (cycle - start > LAYER_LIMIT) begin
        stall = $sformatf("layer %0d not done after %0d cycles, %0d words left", layers, LAYER_LIMIT,
                          pair_queue.size());
        finish_run();
      end
    end
    if (pair_queue.size() != 0) begin
      bench_errors++;
      $display("lockstep: layer %0d done with %0d words not taken", layers, pair_queue.size());
      pair_queue.delete();
    end
  endtask

  // Settings from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("start=%s", start_state));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random64());
    ring_phase = 0.11 + 0.01 * random_below(11) + 0.5 * random_below(2);

    // Draw the memory's latencies, stalls and errors
    u_memory.random_state = random64();
    u_memory.data_seed = random64();
    u_memory.read_latency = 1 + random_below(40);
    u_memory.read_jitter = random_below(30);
    u_memory.ar_stall = random_below(30);
    u_memory.ar_pause = random_below(3);
    u_memory.r_gap = random_below(30);
    u_memory.aw_stall = random_below(30);
    u_memory.w_stall = random_below(30);
    u_memory.b_delay = random_below(20);
    u_memory.reorder = random_below(2) == 1;
    u_memory.interleave = random_below(2) == 1;
    u_memory.r_error = 1 + random_below(2);
    u_memory.b_error = 1 + random_below(2);
    u_ring.random_state = random64();
    u_ring.background = 5 + random_below(25);
    $display("lockstep: running %0d cycles from a %s start state, ring_clk phase %0.2f ns, read latency %0d", cycles,
             start_state, ring_phase, u_memory.read_latency);

    // Start both clocks. The ring_clk edges stay at least 110 ps from every clk edge, so that no crossing
    // samples a changing signal in one copy and a settled one in the other.
    fork
      forever #0.5 clk = !clk;
      begin
        #(ring_phase);
        forever #2.0 ring_clk = !ring_clk;
      end
    join_none

    // Hold both resets for the minimum time, away from every clock edge
    #2.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    comparing = 1'b1;

    // Wait out the CORE_RESET window on the ring
    #30.0;
    u_ring.checks = 1'b1;
    forever run_layer();
  end

endmodule
