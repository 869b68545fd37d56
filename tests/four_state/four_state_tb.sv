// Four-state check of the control outputs after reset

`timescale 1ns / 1ps

module four_state_tb;

  localparam logic [3:0] READ = 4'h1;
  localparam logic [3:0] WRITE = 4'h2;
  localparam logic [3:0] READ_OK = 4'h8;
  localparam logic [3:0] WRITE_OK = 4'h9;
  localparam int OFFSETS = 2;
  localparam int PAIRS_PER_OFFSET = 12;
  localparam int PAIRS = OFFSETS * PAIRS_PER_OFFSET;
  localparam int READ_LATENCY = 6;
  localparam int TIMEOUT_CYCLES = 20000;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #2.0 ring_clk = !ring_clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [63:0]  pair_data = 64'h0;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = 4'h0;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = 4'h0;
  logic [255:0] m_axi_rdata = 256'h0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 48'h0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [16:0]  scan_out;

  scu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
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

  // Checked after the resets rise
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   core_unknown = 0;
  int   payload_unknown = 0;
  int   ring_unknown = 0;
  int   core_cycles = 0;
  int   ring_cycles = 0;

  task automatic report_unknown(input string name, inout int count);
    if (count < 10) begin
      $display("four_state: FAIL %s is unknown at %0.3f ns", name, $realtime);
    end
    count++;
  endtask

  // Sample the core outputs half a cycle after each edge
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if (^pair_ready === 1'bx) report_unknown("pair_ready", core_unknown);
      if (^m_axi_arvalid === 1'bx) report_unknown("m_axi_arvalid", core_unknown);
      if (^m_axi_rready === 1'bx) report_unknown("m_axi_rready", core_unknown);
      if (^m_axi_awvalid === 1'bx) report_unknown("m_axi_awvalid", core_unknown);
      if (^m_axi_wvalid === 1'bx) report_unknown("m_axi_wvalid", core_unknown);
      if (^m_axi_bready === 1'bx) report_unknown("m_axi_bready", core_unknown);
      if (m_axi_arvalid === 1'b1 && ^{m_axi_arid, m_axi_araddr, m_axi_arlen} === 1'bx) begin
        report_unknown("the AR payload", payload_unknown);
      end
      if (m_axi_awvalid === 1'b1 && ^{m_axi_awid, m_axi_awaddr} === 1'bx) begin
        report_unknown("the AW payload", payload_unknown);
      end
      if (m_axi_wvalid === 1'b1 && ^{m_axi_wdata, m_axi_wlast} === 1'bx) begin
        report_unknown("the W payload", payload_unknown);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid", ring_unknown);
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
        report_unknown("ring_out_data", payload_unknown);
      end
    end
  end

  // AXI read responder: in order, fixed latency, data made from the address
  logic [3:0]  read_id [64];
  logic [39:0] read_address [64];
  logic [7:0]  read_length [64];
  int          read_due [64];
  int          read_head = 0;
  int          read_tail = 0;
  int          read_beat = 0;
  int          cycle = 0;
  int          reads = 0;
  int          writes = 0;
  int          write_address_pending = 0;
  int          write_data_pending = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_head <= 0;
      read_tail <= 0;
      read_beat <= 0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
      write_address_pending <= 0;
      write_data_pending <= 0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_id[read_tail % 64] <= m_axi_arid;
        read_address[read_tail % 64] <= m_axi_araddr;
        read_length[read_tail % 64] <= m_axi_arlen;
        read_due[read_tail % 64] <= cycle + READ_LATENCY;
        read_tail <= read_tail + 1;
        reads <= reads + 1;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        m_axi_rvalid <= 1'b0;
        if (m_axi_rlast) begin
          read_beat <= 0;
          read_head <= read_head + 1;
        end else begin
          read_beat <= read_beat + 1;
        end
      end else if (!m_axi_rvalid && read_head != read_tail && read_due[read_head % 64] <= cycle) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read_id[read_head % 64];
        m_axi_rdata <= {8{read_address[read_head % 64][31:0] ^ read_beat}};
        m_axi_rlast <= read_beat == read_length[read_head % 64];
      end

      // One B response for each AW and W pair
      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
      end
      if (!m_axi_bvalid && write_address_pending > 0 && write_data_pending > 0) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bid <= 4'h0;
        write_address_pending <= write_address_pending - 1 + (m_axi_awvalid && m_axi_awready);
        write_data_pending <= write_data_pending - 1 + (m_axi_wvalid && m_axi_wready);
      end else begin
        write_address_pending <= write_address_pending + (m_axi_awvalid && m_axi_awready);
        write_data_pending <= write_data_pending + (m_axi_wvalid && m_axi_wready);
      end
      if (m_axi_awvalid && m_axi_awready) begin
        writes <= writes + 1;
      end
    end
  end

  // Pair source, offering from the first cycle after rst_n rises
  int pairs_taken = 0;

  function automatic logic [63:0] pair_word(input int index);
    logic [23:0] input_row;
    logic [23:0] output_row;
    input_row = 24'((index * 5) % 23);
    output_row = 24'((index * 3) % 7);
    return {(index % PAIRS_PER_OFFSET) == PAIRS_PER_OFFSET - 1, 1'b0, 14'h0, output_row, input_row};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (pair_valid && pair_ready) begin
        pairs_taken <= pairs_taken + 1;
        pair_data <= pair_word(pairs_taken + 1);
        pair_valid <= pairs_taken + 1 < PAIRS;
      end
    end
  end

  // Ring master: one request at a time, repeated until it is served
  logic [31:0] last_read;

  task automatic ring_request(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data);
    logic [3:0] answer;
    int tries;
    answer = 4'h0;
    for (tries = 0; tries < 20 && answer != READ_OK && answer != WRITE_OK; tries++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {op, 4'h0, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 48'h0;
      answer = 4'h0;
      for (int waited = 0; waited < 64 && answer == 4'h0; waited++) begin
        @(negedge ring_clk);
        if (ring_out_valid === 1'b1 && ring_out_data[47:44] >= 4'h8) begin
          answer = ring_out_data[47:44];
          last_read = ring_out_data[31:0];
        end
      end
    end
    if (answer != READ_OK && answer != WRITE_OK) begin
      $display("four_state: FAIL ring request to 0x%02h not served (last answer 0x%h)", address, answer);
      $finish;
    end
  endtask

  // Resets at their minimum length, then a layer of two offsets
  initial begin
    int waited;
    $display("four_state: resets low for 16 ns from an unknown state");
    #16.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    pair_valid <= 1'b1;
    pair_data <= pair_word(0);
    core_checking = 1'b1;
    @(posedge ring_clk);
    ring_checking = 1'b1;
    $display("four_state: resets released, pairs offered, checking control outputs");

    // The ring node takes words from the third ring_clk edge after its reset
    repeat (3) @(posedge ring_clk);

    ring_request(WRITE, 8'h10, 32'h4000_0000);
    ring_request(WRITE, 8'h14, 32'h0000_0010);
    ring_request(WRITE, 8'h18, 32'h0000_1040);
    ring_request(WRITE, 8'h1C, 32'h0000_0020);
    ring_request(WRITE, 8'h20, 32'h0000_2020);
    ring_request(WRITE, 8'h24, 32'h0000_0030);
    ring_request(WRITE, 8'h28, OFFSETS);
    ring_request(WRITE, 8'h04, 32'h0000_0003);
    $display("four_state: layer started at %0.3f ns", $realtime);

    waited = 0;
    last_read = 32'h0;
    while (last_read[1] !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      repeat (100) @(posedge clk);
      waited += 100;
      ring_request(READ, 8'h08, 32'h0);
    end

    $display("four_state: %0d core cycles and %0d ring cycles checked", core_cycles, ring_cycles);
    $display("four_state: %0d of %0d pairs taken, %0d reads, %0d write-backs, STATUS 0x%08h",
      pairs_taken, PAIRS, reads, writes, last_read);
    if (last_read[1] !== 1'b1) begin
      $display("four_state: FAIL the layer did not finish within %0d cycles", TIMEOUT_CYCLES);
    end
    if (core_unknown || ring_unknown || payload_unknown || last_read[1] !== 1'b1 || pairs_taken != PAIRS) begin
      $display("four_state: FAIL (%0d unknown core controls, %0d unknown ring_out_valid, %0d unknown payloads)",
        core_unknown, ring_unknown, payload_unknown);
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
