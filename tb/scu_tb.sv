// SCU top-level testbench
`timescale 1ns/1ps

module scu_tb;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FEATURE_LO = 8'h10;
  localparam logic [7:0] REG_FEATURE_HI = 8'h14;
  localparam logic [7:0] REG_WEIGHT_LO = 8'h18;
  localparam logic [7:0] REG_WEIGHT_HI = 8'h1C;
  localparam logic [7:0] REG_OUTPUT_LO = 8'h20;
  localparam logic [7:0] REG_OUTPUT_HI = 8'h24;
  localparam logic [7:0] REG_OFFSET_COUNT = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h5C0A_0001;

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ_OK = 4'h8;
  localparam logic [3:0] OP_WRITE_OK = 4'h9;
  localparam logic [3:0] OP_BUSY = 4'hA;
  localparam logic [3:0] OP_CORE_RESET = 4'hB;
  localparam logic [3:0] OP_REJECTED = 4'hC;

  localparam real RESET_MIN_NS = 16.0;

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   ring_period_ns = 4.0;
  real   ring_phase_ns = 1.37;
  real   watchdog_us = 150.0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  // Clocks, resets and DUT inputs
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         pair_valid = 0;
  logic [63:0]  pair_data = '0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = '0;

  wire          pair_ready;
  wire  [3:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [3:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [3:0]   m_axi_rid;
  wire  [255:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scu_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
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

  // Bench state
  int     errors = 0;
  bit     checks = 0;
  longint cycle = 0;
  int     reset_edges = 0;
  int     release_edges = 0;

  // Register model
  logic [31:0] reg_feature_lo = '0;
  logic [31:0] reg_feature_hi = '0;
  logic [31:0] reg_weight_lo = '0;
  logic [31:0] reg_weight_hi = '0;
  logic [31:0] reg_output_lo = '0;
  logic [31:0] reg_output_hi = '0;
  logic [31:0] reg_offset_count = '0;
  bit          status_done = 0;
  bit          error_seen = 0;
  int          error_base = 0;

  // Layer in progress
  bit          layer_active = 0;
  bit          layer_final_taken = 0;
  logic [39:0] layer_feature_base = '0;
  logic [39:0] layer_weight_base = '0;
  logic [39:0] layer_output_base = '0;
  int          layer_offset_count = 0;
  int          layer_offset = 0;
  int          layer_number = 0;
  int          layer_pairs = 0;
  bit          weights_read [int];
  bit          offsets_used [int];
  bit          layer_output_clean = 0;
  bit          layer_feature_clean = 0;
  bit          layer_feature_cold = 0;
  bit          feature_cold = 1;
  bit          pair_ready_allowed = 0;
  bit          pair_ready_defined = 0;
  logic [255:0] shadow [int];
  int          fill_count [int];
  int          refill_count [int];
  int          writeback_count [int];
  bit          lines_used [int];
  int          resident [int];
  int          resident_at_start [int];

  // Pair source
  logic [63:0] pair_queue [$];
  int          pair_wait [$];
  int          pair_gap = 0;
  bit          pair_taken = 0;
  longint      pairs_taken_total = 0;
  int          abandoned_words = 0;

  // Throughput window
  int          window_first_offset = -1;
  int          window_last_offset = -1;
  bit          window_open = 0;
  bit          window_done = 0;
  longint      window_start_cycle = 0;
  longint      window_end_cycle = 0;
  longint      window_pairs = 0;

  // Pair list builder
  int          build_offset_words = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %0t ns, cycle %0d: %s", $time, cycle, message);
    if (errors + u_memory.errors + u_ring.errors > 30) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  task automatic note(input string message);
    $display("[%0t ns] %s: %s", $time, test_name, message);
  endtask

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

  // Golden model

  function automatic logic [63:0] feature_row(input logic [39:0] base, input int row);
    logic [255:0] line;
    line = u_memory.read_line(base[39:5] + 35'(row >> 2));
    return line[64*(row & 3) +: 64];
  endfunction

  function automatic logic [511:0] weight_block(input logic [39:0] base, input int offset);
    return {u_memory.read_line(base[39:5] + 35'(2 * offset + 1)), u_memory.read_line(base[39:5] + 35'(2 * offset))};
  endfunction

  function automatic logic [255:0] multiply_add(input logic [255:0] sums, input logic [63:0] row, input logic [511:0] weights);
    logic [255:0] result;
    for (int o = 0; o < 8; o++) begin
      int sum;
      sum = sums[32*o +: 32];
      for (int i = 0; i < 8; i++) begin
        sum += int'($signed(row[8*i +: 8])) * int'($signed(weights[8*(8*o+i) +: 8]));
      end
      result[32*o +: 32] = sum;
    end
    return result;
  endfunction

  function automatic void accumulate(input int offset, input int in_row, input int out_row);
    if (!shadow.exists(out_row)) begin
      shadow[out_row] = u_memory.read_line(layer_output_base[39:5] + 35'(out_row));
    end
    shadow[out_row] = multiply_add(shadow[out_row], feature_row(layer_feature_base, in_row),
                                   weight_block(layer_weight_base, offset));
    lines_used[in_row >> 2] = 1;
  endfunction

  function automatic logic [63:0] pair_word(input int in_row, input int out_row, input bit last, input bit no_work);
    return {last, no_work, 14'h0, out_row[23:0], in_row[23:0]};
  endfunction

  // Take one pair word
  function automatic void take_pair(input logic [63:0] word);
    int in_row;
    int out_row;
    in_row = int'(word[23:0]);
    out_row = int'(word[47:24]);
    pairs_taken_total++;
    if (!layer_active || layer_final_taken) begin
      if (checks) fail($sformatf("pair word %h taken outside a layer", word));
      return;
    end
    if (!word[62]) begin
      accumulate(layer_offset, in_row, out_row);
      offsets_used[layer_offset] = 1;
      layer_pairs++;
      if (window_first_offset >= 0 && layer_offset == window_first_offset && !window_open && !window_done) begin
        window_open = 1;
        window_start_cycle = cycle;
        window_pairs = 0;
      end
      if (window_open) begin
        window_pairs++;
        window_end_cycle = cycle;
      end
    end
    if (word[63]) begin
      if (window_open && layer_offset == window_last_offset) begin
        window_open = 0;
        window_done = 1;
      end
      layer_offset++;
      if (layer_offset == layer_offset_count) begin
        layer_final_taken = 1;
        pair_ready_allowed = 0;
      end
    end
  endfunction

  // Pair source: drive between edges, hold each word until taken
  always @(negedge clk) begin
    if (!(pair_valid && !pair_taken && pair_queue.size() > 0 && pair_queue[0] == pair_data)) begin
      pair_valid = 0;
      if (pair_queue.size() > 0) begin
        if (pair_wait[0] > 0) begin
          pair_wait[0]--;
        end else if (!percent(pair_gap)) begin
          pair_valid = 1;
          pair_data = pair_queue[0];
        end
      end
      if (!pair_valid) pair_data = random64();
    end
    pair_taken = 0;
    if (checks && !rst_n && reset_edges >= 2 && pair_ready) begin
      fail("pair_ready high from the second clk edge after rst_n fell");
    end
  end

  // Sample the pair port and the reset edges
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end

    // Judge pair_ready only once a reset has reached its second edge, because after a random
    // power-up nothing defines it before then
    if (checks && pair_ready_defined && pair_ready && !pair_ready_allowed) begin
      fail("pair_ready high while the SCU must not take a word");
    end
    if (pair_valid && pair_ready) begin
      pair_taken = 1;
      if (pair_queue.size() > 0) begin
        void'(pair_queue.pop_front());
        void'(pair_wait.pop_front());
      end
      if (rst_n) begin
        take_pair(pair_data);
      end else if (reset_edges <= 2) begin
        abandoned_words++;
      end else if (checks) begin
        fail($sformatf("pair word %h taken on clk edge %0d after rst_n fell", pair_data, reset_edges));
      end
    end
    if (window_open && !pair_valid) fail("bench: pair_valid dropped inside the throughput window");
    if (!rst_n && reset_edges >= 2) begin
      pair_ready_allowed = 0;
      pair_ready_defined = 1;
    end

    // Withdraw the abandoned list only after the third edge, so that a port still open there takes a word
    if (!rst_n && reset_edges == 3) begin
      pair_queue.delete();
      pair_wait.delete();
    end
  end

  always @(negedge rst_n) begin
    reset_edges = 0;
    abandoned_words = 0;
    abandon_job();
  end

  // The job is lost on a core reset. The kernel-map unit keeps offering its words until software
  // restarts the list, and a word taken on the first or second edge belongs to the abandoned job.
  function automatic void abandon_job();
    layer_active = 0;
    layer_final_taken = 0;
    window_open = 0;
    feature_cold = 1;
    resident.delete();
    reg_feature_lo = '0;
    reg_feature_hi = '0;
    reg_weight_lo = '0;
    reg_weight_hi = '0;
    reg_output_lo = '0;
    reg_output_hi = '0;
    reg_offset_count = '0;
    status_done = 0;
    error_seen = 0;
    error_base = errors_taken();
  endfunction

  // Check AXI requests against the layer
  always @(posedge clk) begin
    if (rst_n && checks) begin
      if (m_axi_arvalid && m_axi_arready) check_read(m_axi_arid, m_axi_araddr);
      if (m_axi_awvalid && m_axi_awready) check_write(m_axi_awaddr);
    end
  end

  function automatic void check_read(input logic [3:0] id, input logic [39:0] address);
    int index;
    if (!layer_active) begin
      fail($sformatf("read of %h (ID %0d) outside a layer", address, id));
      return;
    end
    if (id <= 4'd7) begin
      index = int'(address[39:5] - layer_feature_base[39:5]);
      if (address < layer_feature_base || !lines_used.exists(index)) begin
        fail($sformatf("feature fill of %h, a line that no taken pair uses", address));
      end else begin
        fill_count[index] = fill_count.exists(index) ? fill_count[index] + 1 : 1;
        resident[index & 255] = index;
      end
      if (window_open) fail($sformatf("feature fill of line %0d inside the hit-only window", index));
    end else if (id == 4'd8) begin
      index = int'((address - layer_weight_base) >> 6);
      if (address < layer_weight_base || index >= ((layer_offset_count > 2) ? layer_offset_count : 2)) begin
        fail($sformatf("weight read of %h, outside the %0d offsets at %h", address, layer_offset_count,
                       layer_weight_base));
      end else begin
        weights_read[index] = 1;
      end
    end else if (id == 4'd9) begin
      index = int'(address[39:5] - layer_output_base[39:5]);
      if (address < layer_output_base || !shadow.exists(index)) begin
        fail($sformatf("refill of %h, an output row that no taken pair uses", address));
      end else begin
        refill_count[index] = refill_count.exists(index) ? refill_count[index] + 1 : 1;
      end
      if (window_open) fail($sformatf("output refill of row %0d inside the hit-only window", index));
    end
  endfunction

  function automatic void check_write(input logic [39:0] address);
    int index;
    if (!layer_active) begin
      fail($sformatf("write-back to %h outside a layer", address));
      return;
    end
    index = int'(address[39:5] - layer_output_base[39:5]);
    if (address < layer_output_base || !shadow.exists(index)) begin
      fail($sformatf("write-back to %h, an output row that no taken pair uses", address));
      return;
    end
    if (layer_output_clean && !layer_final_taken) begin
      fail($sformatf("write-back of row %0d before the end of a layer with no output conflict", index));
    end
    writeback_count[index] = writeback_count.exists(index) ? writeback_count[index] + 1 : 1;
  endfunction

  // Ring access

  // Issue every request from one process, so that its code is built once
  bit          ring_call = 0;
  logic [47:0] ring_call_word = '0;
  logic [47:0] ring_call_response = '0;
  bit          ring_call_dropped = 0;

  always @(posedge clk) begin
    if (ring_call) begin
      u_ring.request(ring_call_word[47:44], ring_call_word[39:32], ring_call_word[31:0], ring_call_response,
                     ring_call_dropped);
      ring_call = 0;
    end
  end

  task automatic ring_access(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data,
                             output logic [47:0] response);
    while (ring_call) @(negedge clk);
    ring_call_word = {op, 4'h0, addr, data};
    ring_call = 1;
    while (ring_call) @(negedge clk);
    response = ring_call_response;
    if (ring_call_dropped) fail($sformatf("ring request op %h addr %h dropped without a ring reset", op, addr));
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] addr);
    case (addr)
      REG_FEATURE_LO: return 32'hFFFF_FFE0;
      REG_WEIGHT_LO: return 32'hFFFF_FFC0;
      REG_OUTPUT_LO: return 32'hFFFF_FFE0;
      REG_FEATURE_HI, REG_WEIGHT_HI, REG_OUTPUT_HI, REG_OFFSET_COUNT: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit configuration_register(input logic [7:0] addr);
    return register_mask(addr) != 32'h0;
  endfunction

  function automatic logic [31:0] model_value(input logic [7:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_FEATURE_LO: return reg_feature_lo;
      REG_FEATURE_HI: return reg_feature_hi;
      REG_WEIGHT_LO: return reg_weight_lo;
      REG_WEIGHT_HI: return reg_weight_hi;
      REG_OUTPUT_LO: return reg_output_lo;
      REG_OUTPUT_HI: return reg_output_hi;
      REG_OFFSET_COUNT: return reg_offset_count;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data & register_mask(addr);
    case (addr)
      REG_FEATURE_LO: reg_feature_lo = value;
      REG_FEATURE_HI: reg_feature_hi = value;
      REG_WEIGHT_LO: reg_weight_lo = value;
      REG_WEIGHT_HI: reg_weight_hi = value;
      REG_OUTPUT_LO: reg_output_lo = value;
      REG_OUTPUT_HI: reg_output_hi = value;
      REG_OFFSET_COUNT: reg_offset_count = value;
      default: begin
      end
    endcase
  endfunction

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] expect_op);
    logic [47:0] response;
    ring_access(OP_WRITE, addr, data, response);
    if (response != {expect_op, 4'h0, addr, 32'h0}) begin
      fail($sformatf("write %h to register %h answered %h, expected op %h", data, addr, response, expect_op));
    end
    if (response[47:44] == OP_WRITE_OK) model_write(addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input logic [3:0] expect_op);
    logic [47:0] response;
    ring_access(OP_READ, addr, 32'h0, response);
    data = response[31:0];
    if (response[47:32] != {expect_op, 4'h0, addr}) begin
      fail($sformatf("read of register %h answered %h, expected op %h", addr, response, expect_op));
    end
    if (expect_op != OP_READ_OK && data != 32'h0) fail($sformatf("response %h carries data", response));
  endtask

  task automatic reg_check(input logic [7:0] addr);
    logic [31:0] data;
    reg_read(addr, data, OP_READ_OK);
    if (data != model_value(addr)) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, model_value(addr)));
    end
  endtask

  task automatic check_all_registers_body();
    logic [31:0] data;
    reg_check(REG_ID);
    reg_read(REG_CONTROL, data, OP_READ_OK);
    if (data != 32'h0) fail($sformatf("CONTROL reads %h", data));
    reg_check(REG_FEATURE_LO);
    reg_check(REG_FEATURE_HI);
    reg_check(REG_WEIGHT_LO);
    reg_check(REG_WEIGHT_HI);
    reg_check(REG_OUTPUT_LO);
    reg_check(REG_OUTPUT_HI);
    reg_check(REG_OFFSET_COUNT);
    read_status(data);
  endtask

  function automatic int errors_taken();
    return u_memory.r_errors_taken + u_memory.b_errors_taken;
  endfunction

  // Read STATUS and check it against what the layer allows
  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value, OP_READ_OK);
    if (value[31:3] != 0) fail($sformatf("STATUS %h has bits above AXI_ERROR", value));
    if (value[2] && errors_taken() == error_base) fail("STATUS.AXI_ERROR set with no error response");
    if (!value[2] && error_seen) fail("STATUS.AXI_ERROR cleared without a write of 1");
    if (value[2]) error_seen = 1;
    if (layer_active) begin
      if (value[1:0] == 2'b11 || value[1:0] == 2'b00) fail($sformatf("STATUS %h during a layer", value));
    end else begin
      if (value[1:0] != {status_done, 1'b0}) fail($sformatf("STATUS %h while idle, expected DONE %0b", value, status_done));
    end
  endtask

  // Layer control

  task automatic set_bases_body(input logic [39:0] feature, input logic [39:0] weight, input logic [39:0] output_base,
                                input int count, input bit with_junk);
    logic [31:0] junk;
    junk = with_junk ? 32'(random64()) : 32'h0;
    reg_write(REG_FEATURE_LO, feature[31:0] | (junk & 32'h1F), OP_WRITE_OK);
    reg_write(REG_FEATURE_HI, {junk[31:8] & {24{with_junk}}, feature[39:32]}, OP_WRITE_OK);
    reg_write(REG_WEIGHT_LO, weight[31:0] | (junk & 32'h3F), OP_WRITE_OK);
    reg_write(REG_WEIGHT_HI, {junk[23:0] & {24{with_junk}}, weight[39:32]}, OP_WRITE_OK);
    reg_write(REG_OUTPUT_LO, output_base[31:0] | (junk & 32'h1F), OP_WRITE_OK);
    reg_write(REG_OUTPUT_HI, {junk[27:4] & {24{with_junk}}, output_base[39:32]}, OP_WRITE_OK);
    reg_write(REG_OFFSET_COUNT, {junk[30:7] & {24{with_junk}}, 8'(count)}, OP_WRITE_OK);
    if (with_junk) begin
      reg_check(REG_FEATURE_LO);
      reg_check(REG_FEATURE_HI);
      reg_check(REG_WEIGHT_LO);
      reg_check(REG_WEIGHT_HI);
      reg_check(REG_OUTPUT_LO);
      reg_check(REG_OUTPUT_HI);
      reg_check(REG_OFFSET_COUNT);
    end
  endtask

  // Look at the words of the coming layer for cache conflicts
  function automatic void analyse_layer(input int count);
    int set_tag [int];
    int index_row [int];
    int offset;
    bit feature_conflict;
    bit output_conflict;
    offset = 0;
    feature_conflict = 0;
    output_conflict = 0;
    foreach (pair_queue[i]) begin
      int in_line;
      int out_row;
      if (offset >= count) break;
      in_line = int'(pair_queue[i][23:2]);
      out_row = int'(pair_queue[i][47:24]);
      if (!pair_queue[i][62]) begin
        if (set_tag.exists(in_line & 255) && set_tag[in_line & 255] != in_line) feature_conflict = 1;
        set_tag[in_line & 255] = in_line;
        if (index_row.exists(out_row & 127) && index_row[out_row & 127] != out_row) output_conflict = 1;
        index_row[out_row & 127] = out_row;
      end
      if (pair_queue[i][63]) offset++;
    end
    layer_feature_clean = !feature_conflict;
    layer_output_clean = !output_conflict;
  endfunction

  task automatic start_layer_body(input bit invalidate);
    int count;
    string details;
    count = int'(reg_offset_count[7:0]);
    analyse_layer(count);
    layer_feature_base = {reg_feature_hi[7:0], reg_feature_lo};
    layer_weight_base = {reg_weight_hi[7:0], reg_weight_lo};
    layer_output_base = {reg_output_hi[7:0], reg_output_lo};
    layer_offset_count = count;
    layer_offset = 0;
    layer_pairs = 0;
    weights_read.delete();
    offsets_used.delete();
    shadow.delete();
    fill_count.delete();
    refill_count.delete();
    writeback_count.delete();
    lines_used.delete();
    if (invalidate) feature_cold = 1;
    if (feature_cold) resident.delete();
    resident_at_start = resident;
    layer_feature_cold = feature_cold;
    feature_cold = 0;
    layer_final_taken = count == 0;
    layer_active = 1;
    layer_number++;
    pair_ready_allowed = count != 0;
    details = "";
    if (invalidate) details = {details, ", invalidate"};
    if (!layer_feature_clean) details = {details, ", feature conflicts"};
    if (!layer_output_clean) details = {details, ", output conflicts"};
    note($sformatf("layer %0d: %0d offsets, feature %h, weight %h, output %h%s", layer_number, count,
                   layer_feature_base, layer_weight_base, layer_output_base, details));
    reg_write(REG_CONTROL, {30'h0, invalidate, 1'b1}, OP_WRITE_OK);
  endtask

  // Poll STATUS until DONE, then check memory
  task automatic wait_done_body(input int limit_cycles);
    logic [31:0] status;
    longint start;
    bit first;
    start = cycle;
    first = 1;
    forever begin
      read_status(status);
      if (status[1]) break;
      if (layer_offset_count == 0 && first) fail("DONE not set at once by START with OFFSET_COUNT zero");
      first = 0;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("layer %0d not done after %0d cycles: %0d of %0d offsets taken, %0d pairs",
                       layer_number, limit_cycles, layer_offset, layer_offset_count, layer_pairs));
        layer_active = 0;
        return;
      end
      repeat (20) @(posedge clk);
    end
    check_layer(status);
  endtask

  task automatic check_layer(input logic [31:0] status);
    int mismatches;
    mismatches = 0;
    if (!layer_final_taken) fail("DONE before the last word of the final offset was taken");
    if (u_memory.writes_in_flight() != 0) fail("DONE with a write-back still waiting for B");
    if (u_memory.reads_outstanding != 0) fail($sformatf("DONE with %0d reads outstanding", u_memory.reads_outstanding));
    if (status[2] != (errors_taken() != error_base)) begin
      fail($sformatf("STATUS.AXI_ERROR %0b at DONE, %0d error responses since the last clear",
                     status[2], errors_taken() - error_base));
    end
    foreach (offsets_used[offset]) begin
      if (!weights_read.exists(offset)) fail($sformatf("weights of offset %0d never read", offset));
    end
    foreach (shadow[row]) begin
      logic [255:0] memory;
      memory = u_memory.read_line(layer_output_base[39:5] + 35'(row));
      if (memory != shadow[row]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("output row %0d is %h, expected %h", row, memory, shadow[row]));
      end
      if (layer_output_clean) begin
        if (!refill_count.exists(row) || refill_count[row] != 1) begin
          fail($sformatf("output row %0d read %0d times in a layer with no output conflict", row,
                         refill_count.exists(row) ? refill_count[row] : 0));
        end
        if (!writeback_count.exists(row) || writeback_count[row] != 1) begin
          fail($sformatf("output row %0d written back %0d times in a layer with no output conflict", row,
                         writeback_count.exists(row) ? writeback_count[row] : 0));
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%0d of %0d output rows wrong", mismatches, shadow.size()));
    if (layer_feature_clean) begin
      foreach (lines_used[line]) begin
        int fills;
        fills = fill_count.exists(line) ? fill_count[line] : 0;
        if (resident_at_start.exists(line & 255) && resident_at_start[line & 255] == line && fills != 0) begin
          fail($sformatf("feature line %0d fetched again with no reset or INVALIDATE since it was filled", line));
        end
        if (fills > 1 || (layer_feature_cold && fills != 1)) begin
          fail($sformatf("feature line %0d fetched %0d times in a layer with no feature conflict (cold %0b)", line,
                         fills, layer_feature_cold));
        end
      end
    end
    note($sformatf("layer %0d done at cycle %0d: %0d pairs, %0d output rows, %0d lines, %0d fills, %0d refills",
                   layer_number, cycle, layer_pairs, shadow.size(), lines_used.size(), total(fill_count),
                   total(refill_count)));
    status_done = 1;
    layer_active = 0;
  endtask

  function automatic int total(input int counts [int]);
    int sum;
    sum = 0;
    foreach (counts[key]) sum += counts[key];
    return sum;
  endfunction

  // Run the long layer steps from one process, so that each is built once
  localparam int CALL_NONE = 0;
  localparam int CALL_SET_BASES = 1;
  localparam int CALL_START = 2;
  localparam int CALL_WAIT_DONE = 3;
  localparam int CALL_CHECK_REGISTERS = 4;
  localparam int CALL_BUILD_MIXED = 5;

  int          layer_call = CALL_NONE;
  logic [39:0] call_feature = '0;
  logic [39:0] call_weight = '0;
  logic [39:0] call_output = '0;
  int          call_count = 0;
  int          call_number = 0;
  int          call_span = 0;
  bit          call_flag = 0;

  always @(posedge clk) begin
    case (layer_call)
      CALL_SET_BASES: set_bases_body(call_feature, call_weight, call_output, call_count, call_flag);
      CALL_START: start_layer_body(call_flag);
      CALL_WAIT_DONE: wait_done_body(call_count);
      CALL_CHECK_REGISTERS: check_all_registers_body();
      CALL_BUILD_MIXED: build_mixed_layer_body(call_count, call_number, call_span);
      default: begin
      end
    endcase
    layer_call = CALL_NONE;
  end

  task automatic layer_step(input int kind);
    layer_call = kind;
    while (layer_call != CALL_NONE) @(negedge clk);
  endtask

  task automatic set_bases(input logic [39:0] feature, input logic [39:0] weight, input logic [39:0] output_base,
                           input int count, input bit with_junk);
    call_feature = feature;
    call_weight = weight;
    call_output = output_base;
    call_count = count;
    call_flag = with_junk;
    layer_step(CALL_SET_BASES);
  endtask

  task automatic start_layer(input bit invalidate);
    call_flag = invalidate;
    layer_step(CALL_START);
  endtask

  task automatic wait_done(input int limit_cycles);
    call_count = limit_cycles;
    layer_step(CALL_WAIT_DONE);
  endtask

  task automatic check_all_registers();
    layer_step(CALL_CHECK_REGISTERS);
  endtask

  task automatic build_mixed_layer(input int offsets, input int pairs_min, input int pairs_span);
    call_count = offsets;
    call_number = pairs_min;
    call_span = pairs_span;
    layer_step(CALL_BUILD_MIXED);
  endtask

  task automatic run_layer(input bit invalidate, input int limit_cycles);
    start_layer(invalidate);
    wait_done(limit_cycles);
  endtask

  // Pair list builder

  task automatic add_word(input logic [63:0] word, input int wait_cycles);
    pair_queue.push_back(word);
    pair_wait.push_back(wait_cycles);
  endtask

  task automatic add_pair(input int in_row, input int out_row, input int wait_cycles);
    add_word(pair_word(in_row, out_row, 0, 0), wait_cycles);
    build_offset_words++;
  endtask

  task automatic add_no_work(input int wait_cycles);
    add_word(pair_word(random_below(1 << 24), random_below(1 << 24), 0, 1), wait_cycles);
  endtask

  task automatic end_offset();
    if (build_offset_words == 0) begin
      add_word(pair_word(0, 0, 1, 1), 0);
    end else begin
      pair_queue[pair_queue.size() - 1][63] = 1'b1;
    end
    build_offset_words = 0;
  endtask

  // Shuffle with the bench's own generator, so that gate-level reseeding keeps the lists
  task automatic shuffle(inout int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endtask

  // Pools of lines in distinct sets and of output rows at distinct indexes
  task automatic distinct_lines(input int count, output int lines [$]);
    int sets [$];
    for (int s = 0; s < 256; s++) sets.push_back(s);
    shuffle(sets);
    lines.delete();
    for (int i = 0; i < count; i++) lines.push_back((random_below(1 << 14) << 8) | sets[i]);
  endtask

  task automatic distinct_rows(input int count, output int rows [$]);
    int indexes [$];
    for (int s = 0; s < 128; s++) indexes.push_back(s);
    shuffle(indexes);
    rows.delete();
    for (int i = 0; i < count; i++) rows.push_back((random_below(1 << 17) << 7) | indexes[i]);
  endtask

  // Resets

  task automatic wait_core_ready();
    while (release_edges < 6) @(posedge clk);
  endtask

  task automatic wait_ring_ready();
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic initial_reset();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (3) @(posedge clk);
    checks = 1;
    u_memory.checks = 1;
    u_ring.checks = 1;
    #(20.3);
    rst_n = 1;
    #(1.7);
    ring_rst_n = 1;
    wait_core_ready();
    wait_ring_ready();
  endtask

  task automatic finish_run();
    int total;
    repeat (20) @(posedge clk);
    total = errors + u_memory.errors + u_ring.errors;
    $display("%s: %0d cycles, %0d pairs taken, %0d ring words forwarded, %0d own-slot and %0d inserted responses",
             test_name, cycle, pairs_taken_total, u_ring.words_forwarded, u_ring.own_responses,
             u_ring.inserted_responses);
    $display("%s: %0d AR, %0d R beats, %0d AW, %0d W, %0d B, %0d R and %0d B error responses", test_name,
             u_memory.ar_count, u_memory.r_beats, u_memory.aw_count, u_memory.w_count, u_memory.b_count,
             u_memory.r_errors_taken, u_memory.b_errors_taken);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    int lines [$];
    int rows [$];
    longint window_cycles;
    int figure;
    u_memory.read_latency = 40;
    initial_reset();
    distinct_lines(64, lines);
    distinct_rows(32, rows);
    set_bases(40'h01_4000_0000, 40'h01_8000_0040, 40'h01_c000_0020, 11, 0);

    // Warm both caches in offset 0, then hit-only offsets of 100 pairs
    for (int j = 0; j < 64; j++) add_pair(4 * lines[j] + random_below(4), rows[j % 32], 0);
    end_offset();
    for (int k = 1; k < 11; k++) begin
      for (int p = 0; p < 100; p++) add_pair(4 * lines[random_below(64)] + random_below(4), rows[random_below(32)], 0);
      end_offset();
    end
    window_first_offset = 2;
    window_last_offset = 10;
    run_layer(1, 20000);

    // Report the hit rate over offsets 2 to 10
    if (!window_done) begin
      fail("throughput window never closed");
      return;
    end
    window_cycles = window_end_cycle - window_start_cycle + 1;
    figure = int'((window_pairs * 1000) / window_cycles);
    note($sformatf("%0d pairs in %0d cycles across %0d offset boundaries", window_pairs, window_cycles,
                   window_last_offset - window_first_offset));
    $display("FIGURE hit_pairs_per_kcycle %0d", figure);
    if (figure < 1000) fail($sformatf("hit-only rate %0d pairs per 1000 cycles, below one pair per cycle", figure));
  endtask

  // Random pairs from pools that collide in both caches
  task automatic build_mixed_layer_body(input int offsets, input int pairs_min, input int pairs_span);
    int hot_lines [$];
    int hot_rows [$];
    int other_lines [$];
    int other_rows [$];
    distinct_lines(24, hot_lines);
    distinct_rows(20, hot_rows);
    for (int i = 0; i < 10; i++) other_lines.push_back(hot_lines[i] + 256 * (1 + random_below(3)));
    for (int i = 0; i < 8; i++) other_rows.push_back(hot_rows[i] ^ (128 << random_below(17)));
    for (int k = 0; k < offsets; k++) begin
      int count;
      count = pairs_min + random_below(pairs_span);
      for (int p = 0; p < count; p++) begin
        int kind;
        int in_row;
        int out_row;
        kind = random_below(100);
        in_row = 4 * hot_lines[random_below(24)] + random_below(4);
        out_row = hot_rows[random_below(20)];
        if (kind < 10) begin
          in_row = 4 * other_lines[random_below(10)] + random_below(4);
        end else if (kind < 16) begin
          out_row = other_rows[random_below(8)];
        end else if (kind < 20) begin
          in_row = random_below(1 << 24);
        end else if (kind < 23) begin
          // Burst of fills under hits
          for (int b = 0; b < 6; b++) begin
            add_pair(random_below(1 << 24), hot_rows[random_below(20)], 0);
            add_pair(4 * hot_lines[random_below(24)] + random_below(4), hot_rows[random_below(20)], 0);
          end
        end else if (kind < 27) begin
          // One output row at distances one and two
          add_pair(in_row, out_row, 0);
          add_pair(4 * hot_lines[random_below(24)], out_row, 0);
          add_pair(4 * hot_lines[random_below(24)], hot_rows[random_below(20)], 0);
        end
        add_pair(in_row, out_row, 0);
      end
      end_offset();
    end
  endtask

  function automatic logic [39:0] random_base(input logic [7:0] top, input logic [5:0] align_mask);
    logic [31:0] low;
    low = 32'(random64()) & 32'h07FF_FFFF;
    low[5:0] = low[5:0] & ~align_mask;
    return {top, low};
  endfunction

  task automatic test_mixed();
    u_memory.read_latency = 4;
    u_memory.read_jitter = 60;
    u_memory.ar_stall = 15;
    u_memory.r_gap = 15;
    u_memory.aw_stall = 15;
    u_memory.w_stall = 15;
    u_memory.b_delay = 20;
    u_memory.reorder = 1;
    u_memory.interleave = 1;
    u_ring.background = 25;
    pair_gap = 10;
    initial_reset();
    for (int layer = 0; layer < 2; layer++) begin
      build_mixed_layer(5, 80, 80);
      set_bases(random_base(8'h10 + 8'(layer), 6'h1F), random_base(8'h20, 6'h3F), random_base(8'h30 + 8'(layer), 6'h1F),
                5, 1);
      run_layer(layer == 0 || random_below(2) == 1, 60000);
    end
  endtask

  task automatic test_conflict();
    int hot_lines [$];
    int hot_rows [$];
    initial_reset();
    distinct_lines(8, hot_lines);
    distinct_rows(8, hot_rows);

    // Keep the hot pools away from the sets and indexes that the cases use
    foreach (hot_lines[i]) hot_lines[i] = (hot_lines[i] & ~255) | (128 + i);
    foreach (hot_rows[i]) hot_rows[i] = (hot_rows[i] & ~127) | (96 + i);

    for (int pass = 0; pass < 2; pass++) begin
      u_memory.read_latency = pass == 0 ? 1 : 3;
      u_memory.b_delay = pass == 0 ? 0 : 30;
      note($sformatf("pass %0d: read latency %0d, B delay up to %0d", pass, u_memory.read_latency, u_memory.b_delay));

      // Output conflict right behind a hit to the victim row, then the victim again
      for (int gap = 0; gap < 4; gap++) begin
        int victim;
        victim = 16 + gap;
        add_pair(4 * hot_lines[0], victim, 40);
        add_pair(4 * hot_lines[1], victim, 40);
        add_pair(4 * hot_lines[2], victim | 128, gap);
        add_pair(4 * hot_lines[3], victim, 0);
        add_pair(4 * hot_lines[4], victim | 128, 0);
        add_pair(4 * hot_lines[5], victim, 0);
      end

      // Hit to a feature set right after a conflicting miss in that set
      for (int gap = 0; gap < 4; gap++) begin
        int line;
        line = 64 + gap;
        add_pair(4 * line + 1, hot_rows[0], 40);
        add_pair(4 * (line + 256) + 2, hot_rows[1], 40);
        add_pair(4 * line + 3, hot_rows[2], gap);
        add_pair(4 * line, hot_rows[3], 0);
      end
      end_offset();

      // Pair to row 0 held on an output miss while the fill of row 1024 (set 0) returns
      for (int gap = 0; gap < 5; gap++) begin
        int row;
        row = 32 + gap;
        add_pair(0, row, 40);
        add_pair(0, row | 256, 40);
        add_pair(1024, hot_rows[4], gap);
        add_pair(1, row | 256, 0);
        add_pair(1025, row, 0);
      end

      // Last word a hit while an earlier pair of the offset waits for its fill
      add_pair(4 * hot_lines[6], hot_rows[5], 40);
      add_pair(4 * (200 + 256 * (pass + 3)), hot_rows[6], 40);
      add_pair(4 * hot_lines[6] + 1, hot_rows[7], 0);
      end_offset();

      set_bases(random_base(8'h11, 6'h1F), random_base(8'h21, 6'h3F), random_base(8'h31 + 8'(pass), 6'h1F), 2, 0);
      run_layer(1, 20000);
    end

    // Every pair taken while later offsets wait for their weights
    u_memory.read_latency = 60;
    u_memory.b_delay = 0;
    for (int k = 0; k < 3; k++) begin
      add_pair(4 * hot_lines[k], hot_rows[k], 0);
      if (k == 2) add_pair(4 * (300 + 256 * 5), hot_rows[0], 0);
      add_pair(4 * hot_lines[k] + 2, hot_rows[k + 1], 0);
      end_offset();
    end
    set_bases(random_base(8'h12, 6'h1F), random_base(8'h22, 6'h3F), random_base(8'h34, 6'h1F), 3, 0);
    run_layer(1, 20000);

    test_model_cases();
    skid_sweep();
  endtask

  // Directed cases from the counterexamples of the ordering models
  task automatic model_case(input string name, input int count);
    note({"model case: ", name});
    reg_write(REG_OFFSET_COUNT, count, OP_WRITE_OK);
    run_layer(1, 20000);
    u_memory.read_latency = 1;
    u_memory.b_fixed = 0;
    u_memory.ar_pause = 0;
    foreach (u_memory.id_delay[i]) u_memory.id_delay[i] = 0;
    u_memory.line_delay.delete();
  endtask

  task automatic test_model_cases();
    logic [39:0] feature;
    feature = random_base(8'h15, 6'h1F);
    set_bases(feature, random_base(8'h25, 6'h3F), random_base(8'h35, 6'h1F), 1, 0);
    u_memory.read_latency = 1;
    u_memory.read_jitter = 0;

    // Fill during a held pick, with the refill and B held back 50 cycles
    u_memory.read_latency = 2;
    u_memory.id_delay[9] = 50;
    u_memory.b_fixed = 50;
    add_pair(0, 6, 0);
    add_pair(0, 6 | 128, 40);
    add_pair(1024, 7, 0);
    end_offset();
    model_case("fill during a held pick", 1);

    // Install waiting for the held pair, refill held back 0 to 20 cycles
    for (int hold = 0; hold <= 20; hold += 5) begin
      u_memory.read_latency = 2;
      u_memory.id_delay[9] = hold;
      add_pair(0, 6, 0);
      add_pair(0, 6 | 128, 40);
      add_pair(1024, 7, 0);
      end_offset();
      model_case($sformatf("install against a held pair, refill after %0d cycles", hold), 1);
    end

    // Flush with every pair at ingress, the weights held back 200 cycles
    u_memory.id_delay[8] = 200;
    add_pair(8, 9, 0);
    add_pair(12, 10, 0);
    add_pair(8, 11, 0);
    end_offset();
    model_case("flush with the pairs at ingress", 1);

    // Last pair written first, the fill of set 1 held back 200 cycles
    u_memory.line_delay[feature[39:5] + 35'd1] = 200;
    add_pair(0, 12, 0);
    add_pair(4, 13, 0);
    add_pair(0, 14, 0);
    end_offset();
    model_case("last pair written first", 1);

    // Hit behind a fill request, third pair 0 to 12 cycles later
    for (int gap = 0; gap <= 12; gap++) begin
      u_memory.id_delay[9] = gap % 10;
      add_pair(0, 20 + gap, 0);
      add_pair(1024, 40, 0);
      add_pair(0, 41, gap);
      end_offset();
      model_case($sformatf("hit %0d cycles behind a fill request", gap), 1);
    end

    // Conflict behind a hit to the victim row
    add_pair(16, 5, 0);
    add_pair(20, 5, 40);
    add_pair(24, 5 | 128, 0);
    end_offset();
    model_case("conflict behind a hit to the victim row", 1);

    // Refill before B, with B held back 100 cycles
    u_memory.b_fixed = 100;
    add_pair(16, 5, 0);
    add_pair(20, 5 | 128, 0);
    add_pair(24, 5, 0);
    end_offset();
    model_case("refill before B", 1);

    // More write-backs waiting for B than the refill guard holds
    u_memory.b_fixed = 60;
    for (int i = 0; i < 8; i++) add_pair(16 + 4 * i, 60 + i, 0);
    for (int i = 0; i < 8; i++) add_pair(16 + 4 * i, (60 + i) | 128, i == 0 ? 30 : 0);
    for (int i = 0; i < 8; i++) add_pair(16 + 4 * i, 60 + i, 0);
    end_offset();
    model_case("eight write-backs waiting for B", 1);

    // Two tags of one set, the fills answered in either order
    for (int apart = 1; apart <= 10; apart += 3) begin
      for (int order = 0; order < 2; order++) begin
        string later;
        later = order == 0 ? "row 1024" : "row 0";
        u_memory.line_delay[feature[39:5]] = order == 0 ? 0 : apart;
        u_memory.line_delay[feature[39:5] + 35'd256] = order == 0 ? apart : 0;
        add_pair(0, 26, 0);
        add_pair(1024, 27, 0);
        add_pair(0, 28, 0);
        add_pair(1024, 29, 0);
        end_offset();
        model_case($sformatf("two tags of one set, %s fill %0d cycles later", later, apart), 1);
      end
    end

    // Second pair on a missing line, swept across the cycle in which the fill is installed. The fill beat
    // arrives 14 cycles after the first pair at latency 1 and 32 cycles after it at latency 10.
    for (int pass = 0; pass < 2; pass++) begin
      int latency;
      int first_gap;
      latency = pass == 0 ? 1 : 10;
      first_gap = pass == 0 ? 0 : 28;
      for (int gap = first_gap; gap <= 20 + 18 * pass; gap++) begin
        u_memory.read_latency = latency;
        add_pair(0, 30, 0);
        add_pair(0, 31, gap);
        end_offset();
        model_case($sformatf("lookup as an install finishes, pair %0d cycles later, fill latency %0d", gap, latency), 1);
      end
    end

    // Back-to-back misses, then a full window on one held fill, then more lines than MSHRs
    u_memory.read_latency = 20;
    u_memory.line_delay[feature[39:5] + 35'd5] = 200;
    for (int i = 0; i < 3; i++) add_pair(i, 80 + i, 0);
    for (int i = 0; i < 40; i++) add_pair(20 + i % 4, 83 + i % 4, 0);
    for (int i = 0; i < 9; i++) add_pair(4 * (40 + i), 90 + i, 0);
    end_offset();
    model_case("back-to-back misses with a full window", 1);

    // Fill, weight and refill requests waiting on AR stalls of 20 cycles
    u_memory.read_latency = 3;
    u_memory.ar_pause = 20;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) add_pair(4 * (100 + 16 * i + k), 64 + 8 * k + i, 0);
      add_pair(4 * (100 + k), (64 + 8 * k) | 128, 0);
      end_offset();
    end
    model_case("fill and weight requests held by arready", 3);

    // Last pair a hit that reads its bank after a refill, just ahead of the flush
    for (int delay = 0; delay <= 8; delay += 4) begin
      u_memory.id_delay[9] = delay;
      add_pair(36, 100, 0);
      end_offset();
      add_pair(37, 101, 40);
      end_offset();
      model_case($sformatf("last pair a hit, refill %0d cycles late", delay), 2);
    end

    // Back-to-back pairs to one row, hits only after a warm-up
    add_pair(16, 50, 0);
    add_pair(20, 51, 0);
    add_pair(24, 52, 0);
    add_pair(16, 50, 60);
    add_pair(20, 50, 0);
    add_pair(24, 51, 0);
    add_pair(16, 50, 0);
    add_pair(20, 52, 0);
    add_pair(24, 50, 0);
    add_pair(16, 52, 0);
    end_offset();
    model_case("back-to-back pairs to one row", 1);
  endtask

  // Port events of the skid cases
  bit     skid_watch = 0;
  bit     skid_released = 0;
  bit     skid_write_held = 0;
  bit     skid_held [logic [34:0]];
  int     skid_held_ars = 0;
  longint skid_cycle = 0;
  longint skid_resume = -1;
  longint skid_last_take = -1;
  int     skid_taken_after = 0;

  always @(posedge clk) begin
    skid_cycle++;
    if (skid_watch) begin
      if (m_axi_arvalid && m_axi_arready && skid_held.exists(m_axi_araddr[39:5])) skid_held_ars++;
      if (skid_resume >= 0 && pair_valid && pair_ready) begin
        skid_taken_after++;
        skid_last_take = skid_cycle;
      end
      if (skid_released && skid_resume < 0) begin
        if (skid_write_held ? (m_axi_wvalid && m_axi_wready) : (m_axi_rvalid && m_axi_rready && m_axi_rid == 4'd9)) begin
          skid_resume = skid_cycle;
        end
      end
    end
  end

  // Issue skid draining while a fill beat waits to install
  task automatic skid_case(input bit hold_write, input int fill_delay, input int fills, input logic [39:0] feature,
                           input logic [39:0] output_base);
    int warm_lines [6] = '{16, 17, 18, 19, 20, 21};
    int warm_rows [6] = '{40, 41, 42, 43, 44, 45};
    int fresh_lines [2] = '{64, 65};
    int held_reads;
    int bound;
    longint start;
    longint release_cycle;
    logic [34:0] refill_line;
    string released;

    released = "refill beat";
    if (hold_write) released = "held W beat";
    note($sformatf("skid case: held fills %0d, first fill beat %0d cycles after the %s", fills, fill_delay, released));

    // Warm six lines and six output rows
    for (int k = 0; k < 6; k++) add_pair(4 * warm_lines[k] + k % 4, warm_rows[k], 0);

    // Hold the W beat of an earlier victim. The next victim then cannot enter the write-back stage, so the held
    // pair's refill waits in its register and the W beat, not the refill beat, releases the pair.
    if (hold_write) add_pair(4 * warm_lines[5] + 1, warm_rows[5] | 128, 80);

    // Miss the output cache on a resident line, pick a hit into the skid behind it, then miss the feature cache
    add_pair(4 * warm_lines[0], warm_rows[0] | 128, hold_write ? 30 : 80);
    add_pair(4 * warm_lines[1] + 1, warm_rows[1], 0);
    for (int f = 0; f < fills; f++) add_pair(4 * fresh_lines[f] + 2, warm_rows[2 + f], 0);

    // Add a miss in the skid pair's set, whose fill must wait until the skid pair has read its bank
    add_pair(4 * (warm_lines[1] + 256) + 1, warm_rows[4], 0);

    // Fill the window with hits behind them
    for (int p = 0; p < 60; p++) add_pair(4 * warm_lines[2 + p % 4] + p % 4, warm_rows[1 + (3 * p) % 4], 0);
    end_offset();

    // Hold the fills, and the refill or the W beat, until the window is full
    skid_held.delete();
    refill_line = output_base[39:5] + 35'(warm_rows[0] | 128);
    if (!hold_write) skid_held[refill_line] = 1;
    for (int f = 0; f < fills; f++) skid_held[feature[39:5] + 35'(fresh_lines[f])] = 1;
    foreach (skid_held[line]) u_memory.line_release[line] = 64'h7FFF_FFFF_FFFF_FFFF;
    held_reads = skid_held.size();
    u_memory.hold_w = hold_write;
    skid_write_held = hold_write;
    skid_held_ars = 0;
    skid_resume = -1;
    skid_last_take = -1;
    skid_taken_after = 0;
    skid_released = 0;
    skid_watch = 1;
    start_layer(1);
    start = cycle;
    while (skid_held_ars < held_reads && cycle - start < 2000) @(posedge clk);
    if (skid_held_ars < held_reads) fail($sformatf("bench: %0d of %0d held reads requested", skid_held_ars, held_reads));
    repeat (40) @(posedge clk);
    if (u_memory.reads_outstanding != held_reads) begin
      fail($sformatf("bench: %0d reads outstanding at the release", u_memory.reads_outstanding));
    end

    // Release the fills and the refill or the W beat, the later by the delay
    #(0.2);
    release_cycle = u_memory.cycle + 2;
    for (int f = 0; f < fills; f++) begin
      u_memory.line_release[feature[39:5] + 35'(fresh_lines[f])] = release_cycle + (fill_delay > 0 ? fill_delay : 0) + f;
    end
    if (!hold_write) u_memory.line_release[refill_line] = release_cycle + (fill_delay < 0 ? -fill_delay : 0);
    skid_released = 1;
    if (hold_write) begin
      while (u_memory.cycle < release_cycle + (fill_delay < 0 ? -fill_delay : 0)) begin
        @(posedge clk);
        #(0.2);
      end
      u_memory.hold_w = 0;
    end
    wait_done(20000);
    skid_watch = 0;
    u_memory.line_release.delete();

    // Check the rate once the held pair can go. Allow eight cycles for the refill write, the skid drain and the
    // window's admission, and for each fill its tag write and three pick cycles, after which a pair is taken
    // every cycle.
    bound = 8 + 4 * (fills + 1);
    if (skid_resume < 0) begin
      fail("bench: the held pair was never released");
    end else if (skid_taken_after == 0) begin
      fail("bench: the hit stream was taken before the held pair was released");
    end else begin
      note($sformatf("%0d pairs taken in %0d cycles after the release", skid_taken_after, skid_last_take - skid_resume));
      if (skid_last_take - skid_resume > skid_taken_after + bound) begin
        fail($sformatf("%0d pairs taken %0d cycles after the release, more than %0d", skid_taken_after,
                       skid_last_take - skid_resume, skid_taken_after + bound));
      end
    end
  endtask

  // Sweep the fill beat across the cycles around the release of the held pair
  task automatic skid_sweep();
    logic [39:0] feature;
    logic [39:0] output_base;
    feature = random_base(8'h16, 6'h1F);
    output_base = random_base(8'h36, 6'h1F);
    set_bases(feature, random_base(8'h26, 6'h3F), output_base, 1, 0);
    u_memory.read_latency = 3;
    u_memory.read_jitter = 0;
    u_memory.b_fixed = 0;
    u_memory.b_delay = 0;
    for (int hold_write = 0; hold_write < 2; hold_write++) begin
      for (int fills = 1; fills <= 2; fills++) begin
        for (int delay = -4; delay <= 4; delay++) skid_case(hold_write, delay, fills, feature, output_base);
      end
    end
  endtask

  task automatic test_skid();
    initial_reset();
    skid_sweep();
  endtask

  task automatic test_offsets();
    int lines [$];
    int rows [$];
    int start;
    logic [39:0] feature;
    u_memory.read_latency = 16;
    u_memory.read_jitter = 8;
    u_memory.ar_stall = 10;
    u_memory.r_gap = 10;
    u_memory.aw_stall = 10;
    u_memory.w_stall = 10;
    u_memory.reorder = 1;
    pair_gap = 15;
    initial_reset();
    distinct_lines(40, lines);
    distinct_rows(24, rows);
    feature = random_base(8'h13, 6'h1F);

    // Offsets: empty first, short, one row at distances one and two, long runs, empty middle and last
    start = pair_queue.size();
    end_offset();
    add_pair(4 * lines[0], rows[0], 0);
    end_offset();
    add_no_work(0);
    add_pair(4 * lines[1], rows[1], 0);
    add_pair(4 * lines[2], rows[1], 0);
    end_offset();
    add_pair(4 * lines[3], rows[2], 0);
    add_pair(4 * lines[4], rows[3], 0);
    add_pair(4 * lines[5], rows[2], 0);
    for (int i = 0; i < 20; i++) add_pair(4 * lines[i % 40] + (i & 3), rows[4], 0);
    add_pair(4 * lines[6], rows[5], 0);
    add_pair(4 * lines[7], rows[6], 0);
    add_pair(4 * lines[8], rows[7], 0);
    add_pair(4 * lines[9], rows[5], 0);
    end_offset();
    end_offset();
    for (int i = 0; i < 60; i++) begin
      if (i % 17 == 5) add_no_work(0);
      add_pair(4 * lines[random_below(40)] + random_below(4), rows[random_below(24)], 0);
    end
    end_offset();
    add_pair(4 * lines[10], rows[8], 0);
    end_offset();
    add_no_work(0);
    add_pair(4 * lines[11], rows[9], 0);
    add_no_work(0);
    build_offset_words++;
    end_offset();
    end_offset();
    end_offset();

    // Set reserved bits, which must be ignored
    for (int i = start; i < pair_queue.size(); i++) pair_queue[i][61:48] = 14'(random64());

    // Offer the next layer at once behind the final word
    for (int k = 0; k < 12; k++) begin
      for (int p = 0; p <= k % 3; p++) add_pair(4 * lines[random_below(40)] + random_below(4), rows[random_below(24)], 0);
      end_offset();
    end

    set_bases(feature, random_base(8'h23, 6'h3F), random_base(8'h33, 6'h1F), 10, 1);
    run_layer(1, 20000);
    note("second layer: twelve offsets of one to three pairs");
    pair_gap = 0;
    repeat (30) @(posedge clk);
    set_bases(feature, random_base(8'h24, 6'h3F), random_base(8'h34, 6'h1F), 12, 0);
    run_layer(0, 20000);

    // One pair, then only empty offsets
    add_pair(4 * lines[12] + 3, rows[10], 0);
    end_offset();
    set_bases(feature, random_base(8'h25, 6'h3F), random_base(8'h35, 6'h1F), 1, 0);
    run_layer(0, 20000);
    end_offset();
    end_offset();
    end_offset();
    set_bases(feature, random_base(8'h26, 6'h3F), random_base(8'h36, 6'h1F), 3, 0);
    run_layer(0, 20000);

    // No offsets: DONE at once and the offered word stays
    add_pair(4 * lines[13], rows[11], 0);
    add_pair(4 * lines[13], rows[11], 0);
    end_offset();
    set_bases(feature, random_base(8'h27, 6'h3F), random_base(8'h37, 6'h1F), 0, 0);
    run_layer(0, 2000);
    repeat (50) @(posedge clk);
    if (pair_queue.size() != 2) fail("a word was taken by a layer with no offsets");
    set_bases(feature, random_base(8'h27, 6'h3F), random_base(8'h37, 6'h1F), 1, 0);
    run_layer(0, 20000);
  endtask

  // Reference layer from the Python model
  logic [63:0]  ref_features [4096];
  logic [511:0] ref_weights [4];
  logic [63:0]  ref_pairs [596];
  logic [255:0] ref_out_init [512];
  logic [255:0] ref_out_expected [512];

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_reference_layer();
    string folder;
    logic [39:0] feature_base;
    logic [39:0] weight_base;
    logic [39:0] output_base;
    int mismatches;
    folder = "tests/cases/ref_layer/";
    feature_base = 40'h10_4000_0000;
    weight_base = 40'h20_0000_1040;
    output_base = 40'h30_0000_2020;
    if (!file_present({folder, "features.hex"}) || !file_present({folder, "weights.hex"}) ||
        !file_present({folder, "pairs.hex"}) || !file_present({folder, "out_init.hex"}) ||
        !file_present({folder, "out_expected.hex"})) begin
      fail({"reference layer files missing in ", folder});
      return;
    end
    $readmemh({folder, "features.hex"}, ref_features);
    $readmemh({folder, "weights.hex"}, ref_weights);
    $readmemh({folder, "pairs.hex"}, ref_pairs);
    $readmemh({folder, "out_init.hex"}, ref_out_init);
    $readmemh({folder, "out_expected.hex"}, ref_out_expected);

    // Load the images at their bases
    for (int line = 0; line < 1024; line++) begin
      u_memory.write_line(feature_base[39:5] + 35'(line),
                          {ref_features[4*line+3], ref_features[4*line+2], ref_features[4*line+1], ref_features[4*line]});
    end
    for (int k = 0; k < 4; k++) begin
      u_memory.write_line(weight_base[39:5] + 35'(2 * k), ref_weights[k][255:0]);
      u_memory.write_line(weight_base[39:5] + 35'(2 * k + 1), ref_weights[k][511:256]);
    end
    for (int row = 0; row < 512; row++) u_memory.write_line(output_base[39:5] + 35'(row), ref_out_init[row]);
    foreach (ref_pairs[i]) add_word(ref_pairs[i], 0);

    note("reference layer");
    set_bases(feature_base, weight_base, output_base, 4, 0);
    run_layer(1, 80000);
    mismatches = 0;
    for (int row = 0; row < 512; row++) begin
      if (u_memory.read_line(output_base[39:5] + 35'(row)) != ref_out_expected[row]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("reference row %0d differs from out_expected.hex", row));
      end
    end
    note($sformatf("reference layer: %0d of 512 rows differ from out_expected.hex", mismatches));
  endtask

  task automatic test_layers();
    int lines [$];
    int rows [$];
    logic [47:0] response;
    logic [31:0] data;
    logic [39:0] feature_second;
    u_memory.read_latency = 12;
    u_memory.read_jitter = 6;
    u_memory.ar_stall = 10;
    u_memory.r_gap = 10;
    u_memory.reorder = 1;
    initial_reset();
    check_all_registers();
    distinct_lines(48, lines);
    distinct_rows(40, rows);

    // Layer 1: no conflicts, so rows are written back only at the end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 60; p++) add_pair(4 * lines[random_below(48)] + random_below(4), rows[random_below(40)], 0);
      end_offset();
    end
    set_bases(random_base(8'h14, 6'h1F), random_base(8'h24, 6'h3F), random_base(8'h34, 6'h1F), 4, 1);
    run_layer(1, 20000);

    // Layer 2: new bases and the same row numbers, busy-time register accesses
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 50; p++) begin
        add_pair(4 * lines[random_below(48)] + random_below(4), rows[random_below(40)], (k == 1 && p == 10) ? 500 : 0);
      end
      end_offset();
    end
    feature_second = random_base(8'h15, 6'h1F);
    set_bases(feature_second, random_base(8'h25, 6'h3F), random_base(8'h35, 6'h1F), 3, 1);
    start_layer(1);
    note("register accesses while BUSY");
    reg_write(REG_FEATURE_LO, 32'h1234_5660, OP_REJECTED);
    reg_write(REG_FEATURE_HI, 32'h0000_0077, OP_REJECTED);
    reg_write(REG_WEIGHT_LO, 32'h1234_5640, OP_REJECTED);
    reg_write(REG_WEIGHT_HI, 32'h0000_0066, OP_REJECTED);
    reg_write(REG_OUTPUT_LO, 32'h1234_5620, OP_REJECTED);
    reg_write(REG_OUTPUT_HI, 32'h0000_0055, OP_REJECTED);
    reg_write(REG_OFFSET_COUNT, 32'h0000_0009, OP_REJECTED);
    reg_check(REG_FEATURE_LO);
    reg_check(REG_OFFSET_COUNT);
    reg_check(REG_OUTPUT_HI);
    reg_write(REG_CONTROL, 32'h0000_0003, OP_WRITE_OK);
    reg_write(REG_STATUS, 32'h0000_0004, OP_WRITE_OK);
    reg_check(REG_ID);
    reg_read(8'h0C, data, OP_REJECTED);
    reg_write(8'h2C, 32'hFFFF_FFFF, OP_REJECTED);
    if (!layer_active || layer_final_taken) fail("bench: busy-time accesses ran past the end of the layer");
    wait_done(20000);

    // Layer 3: same features without INVALIDATE, so the lines still hit
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 50; p++) add_pair(4 * lines[random_below(48)] + random_below(4), rows[random_below(40)], 0);
      end_offset();
    end
    set_bases(feature_second, random_base(8'h26, 6'h3F), random_base(8'h36, 6'h1F), 2, 0);
    run_layer(0, 20000);

    // New feature data at the same base, INVALIDATE alone, then a layer that must fetch every line again
    note("new feature data and INVALIDATE alone");
    foreach (lines[i]) u_memory.write_line(feature_second[39:5] + 35'(lines[i]), {4{random64()}});
    reg_write(REG_CONTROL, 32'h0000_0002, OP_WRITE_OK);
    feature_cold = 1;
    repeat (40) @(posedge clk);
    read_status(data);
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 50; p++) add_pair(4 * lines[random_below(48)] + random_below(4), rows[random_below(40)], 0);
      end_offset();
    end
    set_bases(feature_second, random_base(8'h27, 6'h3F), random_base(8'h37, 6'h1F), 2, 0);
    run_layer(0, 20000);

    // No offsets
    add_pair(4 * lines[0], rows[0], 0);
    end_offset();
    set_bases(feature_second, random_base(8'h27, 6'h3F), random_base(8'h38, 6'h1F), 0, 0);
    run_layer(0, 2000);
    repeat (40) @(posedge clk);
    if (pair_queue.size() != 1) fail("a word was taken by a layer with no offsets");
    pair_queue.delete();
    pair_wait.delete();
    repeat (4) @(posedge clk);

    run_reference_layer();
  endtask

  task automatic test_axi_error();
    int lines [$];
    int rows [$];
    logic [31:0] status;
    u_memory.read_latency = 10;
    u_memory.read_jitter = 10;
    u_memory.ar_stall = 10;
    u_memory.r_gap = 10;
    u_memory.reorder = 1;
    u_memory.b_delay = 6;
    initial_reset();
    distinct_lines(40, lines);
    distinct_rows(40, rows);
    for (int layer = 0; layer < 5; layer++) begin
      int r_before;
      int b_before;
      u_memory.r_error = (layer == 1 || layer == 4) ? 20 : 0;
      u_memory.b_error = (layer == 3 || layer == 4) ? 40 : 0;
      r_before = u_memory.r_errors_taken;
      b_before = u_memory.b_errors_taken;
      for (int k = 0; k < 2; k++) begin
        for (int p = 0; p < 60; p++) begin
          add_pair(4 * lines[random_below(40)] + random_below(4) + 1024 * random_below(2), rows[random_below(40)], 0);
        end
        end_offset();
      end
      set_bases(random_base(8'h16, 6'h1F), random_base(8'h26, 6'h3F), random_base(8'h36, 6'h1F), 2, 0);
      run_layer(1, 20000);
      note($sformatf("%0d R and %0d B error responses in this layer", u_memory.r_errors_taken - r_before,
                     u_memory.b_errors_taken - b_before));
      if (u_memory.r_error > 0 && u_memory.r_errors_taken == r_before) fail("bench: no R error was injected");
      if (u_memory.b_error > 0 && u_memory.b_errors_taken == b_before) fail("bench: no B error was injected");

      // Sticky: writes of 0 and of the read-only bits leave it
      read_status(status);
      reg_write(REG_STATUS, 32'h0000_0003, OP_WRITE_OK);
      reg_write(REG_STATUS, 32'hFFFF_FFFB, OP_WRITE_OK);
      read_status(status);
      if (layer == 1 || layer == 3 || layer == 4) begin
        note("clear AXI_ERROR");
        reg_write(REG_STATUS, 32'h0000_0004, OP_WRITE_OK);
        error_seen = 0;
        error_base = errors_taken();
        read_status(status);
        if (status[2]) fail("STATUS.AXI_ERROR still set after writing 1");
      end
    end
  endtask

  // Wait for a reset point with reads outstanding and, when asked, a W beat owed
  task automatic wait_for_traffic(input bit write_owed, input int limit_cycles);
    longint start;
    start = cycle;
    while (!(u_memory.reads_outstanding > 0 && (!write_owed || u_memory.aw_count > u_memory.w_count))) begin
      if (cycle - start > limit_cycles) begin
        fail("bench: traffic for the reset point never came");
        return;
      end
      @(posedge clk);
    end
  endtask

  // Core reset at its minimum length, with ring words during it and accesses right after it
  task automatic core_reset_in_traffic(input bit with_ring_reset);
    int held_ticket;
    int ticket;
    int read_ticket;
    int dropped_ticket;
    logic [47:0] response;
    bit dropped;

    // Hand a request to the node just before the reset, then fall after a ring edge
    @(posedge ring_clk);
    u_ring.send({OP_READ, 4'h0, REG_ID, 32'h0}, held_ticket);
    @(posedge ring_clk);
    #(0.3);
    note($sformatf("reset at %0d reads outstanding, %0d AW and %0d W taken", u_memory.reads_outstanding,
                   u_memory.aw_count, u_memory.w_count));
    rst_n = 0;
    if (with_ring_reset) ring_rst_n = 0;
    // Leave every other slot empty, for the answer to the held request
    if (!with_ring_reset) begin
      u_ring.send({OP_READ, 4'h0, REG_STATUS, 32'h0}, ticket);
      u_ring.send(u_ring.foreign_word(), ticket);
      #(ring_period_ns * 2.2);
      u_ring.send({OP_READ, 4'h0, REG_STATUS, 32'h0}, ticket);
    end

    // Queue accesses for the first cycles after the reset
    #(RESET_MIN_NS - 0.5 - (with_ring_reset ? 0.0 : ring_period_ns * 2.2));
    if (with_ring_reset) begin
      u_ring.send({OP_READ, 4'h0, REG_ID, 32'h0}, dropped_ticket);
      u_ring.send(u_ring.foreign_word(), ticket);
    end
    u_ring.send({OP_READ, 4'h0, REG_FEATURE_LO, 32'h0}, read_ticket);
    u_ring.send(u_ring.foreign_word(), ticket);
    add_pair(4 * 77, 9, 0);
    end_offset();
    #(0.5);
    rst_n = 1;
    if (with_ring_reset) ring_rst_n = 1;

    // Repeat the READ while the node still sees the core in reset; the ring checker holds the window
    u_ring.wait_ticket(read_ticket, response, dropped);
    while (!dropped && response[47:44] == OP_CORE_RESET) begin
      u_ring.request(OP_READ, REG_FEATURE_LO, 32'h0, response, dropped);
    end
    if (dropped || response != {OP_READ_OK, 4'h0, REG_FEATURE_LO, 32'h0}) begin
      fail($sformatf("READ right after the reset answered %h (dropped %0b), expected READ_OK of 0", response, dropped));
    end
    if (with_ring_reset) begin
      u_ring.wait_ticket(dropped_ticket, response, dropped);
      if (!dropped) fail($sformatf("word on the first edge after ring_rst_n rose was answered %h", response));
    end else begin
      u_ring.wait_ticket(held_ticket, response, dropped);
      if (response[47:44] != OP_CORE_RESET && response != {OP_READ_OK, 4'h0, REG_ID, ID_VALUE}) begin
        fail($sformatf("request held when rst_n fell answered %h", response));
      end
    end
    repeat (40) @(posedge clk);
    if (pair_queue.size() != 1) fail("pair offered after the reset was taken before START");
    check_all_registers();
  endtask

  // Pairs over a pool of lines and of output rows, four rows on each output index
  task automatic add_pool_pairs(input int lines [$], input int rows [$], input int offsets, input int count);
    for (int k = 0; k < offsets; k++) begin
      for (int p = 0; p < count; p++) begin
        add_pair(4 * lines[random_below(lines.size())] + random_below(4),
                 rows[random_below(rows.size())] ^ (128 * random_below(4)), 0);
      end
      end_offset();
    end
  endtask

  // Core reset at its minimum length in each ring cycle of a WRITE, then the first READ after it
  task automatic core_reset_sweep(input int rounds);
    real phases [3] = '{0.6, 1.9, 3.3};
    for (int delay = 0; delay < rounds; delay++) begin
      foreach (phases[p]) begin
        logic [31:0] value;
        logic [47:0] response;
        bit dropped;
        int write_ticket;
        value = 32'(random64()) | 32'h20;
        @(posedge ring_clk);
        u_ring.send({OP_WRITE, 4'h0, REG_FEATURE_LO, value}, write_ticket);
        @(posedge ring_clk);
        #(delay * ring_period_ns + phases[p]);
        rst_n = 0;
        #(RESET_MIN_NS);
        rst_n = 1;

        u_ring.wait_ticket(write_ticket, response, dropped);
        if (dropped || (response[47:44] != OP_WRITE_OK && response[47:44] != OP_CORE_RESET)) begin
          fail($sformatf("WRITE across a core reset answered %h (dropped %0b)", response, dropped));
        end

        // The reset cleared the register, and the write must not run again after it
        do begin
          u_ring.request(OP_READ, REG_FEATURE_LO, 32'h0, response, dropped);
        end while (!dropped && response[47:44] == OP_CORE_RESET);
        if (dropped || response != {OP_READ_OK, 4'h0, REG_FEATURE_LO, 32'h0}) begin
          fail($sformatf("first READ after a core reset %0.1f ring cycles into a WRITE answered %h, expected 0",
                         delay + phases[p] / ring_period_ns, response));
        end
      end
    end
  endtask

  // Core reset while pair_ready is high, with a word offered or a gap in the stream, then a layer after it
  task automatic core_reset_at_open_port(input bit word_offered, input bit with_ring_reset, input int lines [$],
                                         input int rows [$], input logic [7:0] top);
    longint start;
    realtime fall_time;
    int taken_before;
    int closed_edge;

    // Start a layer, with a pause of 400 cycles after its first words when none is to be offered
    add_pool_pairs(lines, rows, 2, 50);
    if (!word_offered) pair_wait[4 + random_below(20)] = 400;
    taken_before = 4 + random_below(30);
    set_bases(random_base(8'h10 + top, 6'h1F), random_base(8'h20 + top, 6'h3F), random_base(8'h30 + top, 6'h1F), 2, 0);
    start_layer(1);

    // Find a cycle with pair_ready high and the next word offered or held back for three more edges
    start = cycle;
    forever begin
      @(negedge clk);
      #(period_ns * 0.2);
      if (pair_ready && layer_pairs >= (word_offered ? taken_before : 1)) begin
        if (word_offered ? pair_valid : (!pair_valid && pair_queue.size() > 0 && pair_wait[0] >= 3)) break;
      end
      if (cycle - start > 20000) begin
        fail("bench: pair_ready never high at the reset point");
        break;
      end
    end

    // Fall between edges and check that pair_ready waits for the second edge
    note($sformatf("reset with pair_ready high and pair_valid %0b after %0d pairs", pair_valid, layer_pairs));
    rst_n = 0;
    if (with_ring_reset) ring_rst_n = 0;
    fall_time = $realtime;
    #(period_ns * 0.1);
    if (!pair_ready) fail("pair_ready fell with rst_n, before the first clk edge");
    closed_edge = 1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (pair_ready) closed_edge = edge_number + 1;
    end
    #(RESET_MIN_NS - ($realtime - fall_time));
    rst_n = 1;
    if (with_ring_reset) ring_rst_n = 1;
    note($sformatf("pair_ready low from edge %0d, abandoned words taken on the first two edges: %0d", closed_edge,
                   abandoned_words));

    wait_core_ready();
    if (with_ring_reset) wait_ring_ready();
    check_all_registers();

    // Layer on the same rows and lines without INVALIDATE, to show that no abandoned word is kept
    add_pool_pairs(lines, rows, 1, 50);
    set_bases(random_base(8'h10 + top, 6'h1F), random_base(8'h20 + top, 6'h3F), random_base(8'h40 + top, 6'h1F), 1, 0);
    run_layer(0, 40000);
  endtask

  task automatic test_core_reset();
    int rows [$];
    int lines [$];
    u_memory.read_latency = 40;
    u_memory.read_jitter = 10;
    u_memory.ar_stall = 10;
    u_memory.r_gap = 10;
    u_memory.aw_stall = 10;
    u_memory.b_delay = 10;
    u_memory.reorder = 1;
    initial_reset();
    note("core resets across a WRITE");
    core_reset_sweep(8);
    distinct_lines(30, lines);
    distinct_rows(12, rows);

    // Reset 1: reads outstanding and a W beat owed
    add_pool_pairs(lines, rows, 3, 80);
    set_bases(random_base(8'h17, 6'h1F), random_base(8'h27, 6'h3F), random_base(8'h37, 6'h1F), 3, 0);
    u_memory.hold_w = 1;
    start_layer(1);
    wait_for_traffic(1, 8000);
    repeat (random_below(5)) @(posedge clk);
    core_reset_in_traffic(0);
    u_memory.hold_w = 0;
    pair_queue.delete();
    pair_wait.delete();
    repeat (2) @(posedge clk);

    // Layer after the reset, on the rows and lines of the abandoned job with a new FEATURE_BASE and no
    // INVALIDATE, because the reset must have cleared both caches
    add_pool_pairs(lines, rows, 2, 80);
    set_bases(random_base(8'h17, 6'h1F), random_base(8'h28, 6'h3F), random_base(8'h38, 6'h1F), 2, 0);
    run_layer(0, 40000);

    // Reset 2: during the flush at the end of a layer
    add_pool_pairs(lines, rows, 1, 60);
    set_bases(random_base(8'h17, 6'h1F), random_base(8'h29, 6'h3F), random_base(8'h39, 6'h1F), 1, 0);
    start_layer(1);
    begin
      longint start;
      int writes;
      start = cycle;
      while (!layer_final_taken && cycle - start < 20000) @(posedge clk);
      writes = u_memory.aw_count;
      while (u_memory.aw_count < writes + 2 && cycle - start < 20000) @(posedge clk);
    end
    core_reset_in_traffic(0);
    pair_queue.delete();
    pair_wait.delete();
    repeat (2) @(posedge clk);
    add_pool_pairs(lines, rows, 1, 80);
    set_bases(random_base(8'h17, 6'h1F), random_base(8'h2A, 6'h3F), random_base(8'h3A, 6'h1F), 1, 0);
    u_memory.r_error = 20;
    run_layer(0, 40000);
    u_memory.r_error = 0;
    if (!error_seen) fail("bench: no error response before the idle reset");

    // Reset 3: idle after DONE, which the reset clears with AXI_ERROR
    core_reset_in_traffic(0);
    pair_queue.delete();
    pair_wait.delete();
    repeat (2) @(posedge clk);
    add_pool_pairs(lines, rows, 1, 60);
    set_bases(random_base(8'h17, 6'h1F), random_base(8'h2B, 6'h3F), random_base(8'h3B, 6'h1F), 1, 0);
    run_layer(0, 40000);

    // Resets 4 and 5: pair_ready high, with a gap in the stream and with a word offered
    core_reset_at_open_port(0, 0, lines, rows, 8'h0C);
    core_reset_at_open_port(1, 0, lines, rows, 8'h0D);
  endtask

  // Ring reset in each cycle of a request to the core
  task automatic ring_reset_sweep(input logic [7:0] addr, input bit write, input int rounds);
    real phases [3] = '{0.6, 1.9, 3.3};
    for (int delay = 0; delay < rounds; delay++) begin
      foreach (phases[p]) begin
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] readback;
        logic [47:0] response;
        bit dropped;
        bit write_done;
        int request_ticket;
        int dropped_ticket;
        int read_ticket;
        int ticket;
        old_value = model_value(addr);
        value = 32'(random64()) & register_mask(addr);

        // Put the request on the ring, then reset the ring some cycles after it arrived
        @(posedge ring_clk);
        u_ring.send({write ? OP_WRITE : OP_READ, 4'h0, addr, write ? value : 32'h0}, request_ticket);
        @(posedge ring_clk);
        #(delay * ring_period_ns + phases[p]);
        write_done = u_ring.ticket_state[request_ticket] == 1 && u_ring.ticket_response[request_ticket][47:44] == OP_WRITE_OK;
        ring_rst_n = 0;
        #(RESET_MIN_NS - 0.2);

        // Words for the first edges after the release
        u_ring.send({OP_READ, 4'h0, REG_ID, 32'h0}, dropped_ticket);
        u_ring.send(u_ring.foreign_word(), ticket);
        u_ring.send({OP_READ, 4'h0, addr, 32'h0}, read_ticket);
        u_ring.send(u_ring.foreign_word(), ticket);
        #(0.2);
        ring_rst_n = 1;

        u_ring.wait_ticket(read_ticket, response, dropped);
        readback = response[31:0];
        if (dropped || response[47:32] != {OP_READ_OK, 4'h0, addr}) begin
          fail($sformatf("READ on the third edge after ring_rst_n answered %h (dropped %0b)", response, dropped));
        end else if (write) begin
          if (readback != value && (readback != old_value || write_done)) begin
            fail($sformatf("register %h reads %h after a ring reset, expected %h or %h", addr, readback, old_value, value));
          end
          model_write(addr, readback);
        end else if (readback != model_value(addr) && addr != REG_STATUS) begin
          fail($sformatf("register %h reads %h after a ring reset", addr, readback));
        end
        u_ring.wait_ticket(dropped_ticket, response, dropped);
        if (!dropped) fail($sformatf("word on the first edge after ring_rst_n was answered %h", response));
      end
    end
  endtask

  task automatic test_ring_reset();
    u_memory.read_latency = 20;
    u_memory.read_jitter = 10;
    u_memory.r_gap = 10;
    u_memory.reorder = 1;
    initial_reset();
    note("ring resets across a WRITE while the core is idle");
    ring_reset_sweep(REG_FEATURE_LO, 1, 8);
    reg_check(REG_FEATURE_LO);

    // Core traffic goes on through ring resets
    note("ring resets across a READ while a layer runs");
    build_mixed_layer(3, 100, 60);
    set_bases(random_base(8'h18, 6'h1F), random_base(8'h28, 6'h3F), random_base(8'h38, 6'h1F), 3, 0);
    start_layer(1);
    ring_reset_sweep(REG_OFFSET_COUNT, 0, 6);
    if (!layer_active) fail("bench: layer ended before the ring resets");
    wait_done(40000);
  endtask

  task automatic test_both_resets();
    int ticket;
    int lines [$];
    int rows [$];
    // Random state: no reset, a scan shift and random inputs
    rst_n = 1;
    ring_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;
    repeat (24) begin
      @(negedge clk);
      scan_in = 17'(random64());
    end
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    u_ring.background = 60;
    for (int i = 0; i < 16; i++) add_word(random64(), random_below(3));
    repeat (30) @(posedge clk);
    u_ring.background = 0;

    // Both resets together at the minimum length
    @(posedge clk);
    #(0.37);
    checks = 1;
    u_memory.checks = 1;
    u_ring.checks = 1;
    note("both resets from a random state");
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    ring_rst_n = 1;
    wait_core_ready();
    wait_ring_ready();
    check_all_registers();

    u_memory.read_latency = 30;
    u_memory.read_jitter = 20;
    u_memory.ar_stall = 10;
    u_memory.r_gap = 10;
    u_memory.aw_stall = 10;
    u_memory.w_stall = 10;
    u_memory.b_delay = 10;
    u_memory.reorder = 1;
    build_mixed_layer(2, 80, 40);
    set_bases(random_base(8'h19, 6'h1F), random_base(8'h29, 6'h3F), random_base(8'h39, 6'h1F), 2, 1);
    run_layer(1, 40000);

    // Both again in mid-traffic, then ring words and a pair at once
    build_mixed_layer(2, 80, 40);
    set_bases(random_base(8'h1A, 6'h1F), random_base(8'h2A, 6'h3F), random_base(8'h3A, 6'h1F), 2, 1);
    start_layer(1);
    wait_for_traffic(0, 8000);
    repeat (30) @(posedge clk);
    core_reset_in_traffic(1);
    pair_queue.delete();
    pair_wait.delete();
    repeat (2) @(posedge clk);
    build_mixed_layer(2, 80, 40);
    set_bases(random_base(8'h1B, 6'h1F), random_base(8'h2B, 6'h3F), random_base(8'h3B, 6'h1F), 2, 0);
    run_layer(0, 40000);

    // Both again with pair_ready high, with a gap in the stream and with a word offered
    distinct_lines(30, lines);
    distinct_rows(12, rows);
    core_reset_at_open_port(0, 1, lines, rows, 8'h0C);
    core_reset_at_open_port(1, 1, lines, rows, 8'h0D);
  endtask

  task automatic test_ring();
    int tickets [$];
    int ticket;
    int first;
    logic [47:0] response;
    logic [31:0] data;
    bit dropped;
    logic [7:0] unknown [8] = '{8'h0C, 8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC, 8'h11, 8'h05};
    u_memory.read_latency = 10;
    u_memory.r_gap = 10;
    initial_reset();
    check_all_registers();

    // Registers: masks and read-back
    note("register read-back");
    for (int i = 0; i < 3; i++) begin
      set_bases({8'(random64()), 32'(random64())} & ~40'h1F, {8'(random64()), 32'(random64())} & ~40'h3F,
                {8'(random64()), 32'(random64())} & ~40'h1F, random_below(256), 1);
    end
    foreach (unknown[i]) begin
      reg_read(unknown[i], data, OP_REJECTED);
      reg_write(unknown[i], 32'(random64()), OP_REJECTED);
    end
    check_all_registers();

    // Back-to-back words: one request held, BUSY for the others, the response after the burst
    note("back-to-back words");
    for (int round = 0; round < 4; round++) begin
      tickets.delete();
      @(posedge ring_clk);
      u_ring.send({OP_READ, 4'h0, round[0] ? REG_ID : REG_OFFSET_COUNT, 32'h0}, first);
      for (int i = 0; i < 40; i++) begin
        if (random_below(5) == 0) begin
          u_ring.send({random_below(2) ? OP_READ : OP_WRITE, 4'h0, REG_FEATURE_LO, 32'(random64())}, ticket);
          tickets.push_back(ticket);
        end else begin
          u_ring.send(u_ring.foreign_word(), ticket);
        end
      end
      u_ring.wait_ticket(first, response, dropped);
      if (response != {OP_READ_OK, 4'h0, round[0] ? REG_ID : REG_OFFSET_COUNT,
                       round[0] ? ID_VALUE : reg_offset_count}) begin
        fail($sformatf("first request of a burst answered %h", response));
      end
      foreach (tickets[i]) begin
        u_ring.wait_ticket(tickets[i], response, dropped);
        if (response[47:44] != OP_BUSY) fail($sformatf("request while the node held one answered %h", response));
      end
    end
    reg_check(REG_FEATURE_LO);

    // Every op and hop count that is forwarded
    note("forwarded words of every op and hop");
    @(posedge ring_clk);
    for (int op = 0; op < 16; op++) begin
      for (int hop = 0; hop < 16; hop++) begin
        if ((op == 1 || op == 2) && hop == 0) continue;
        u_ring.send({4'(op), 4'(hop), 8'(random64()), 32'(random64())}, ticket);
      end
    end
    while (u_ring.send_queue.size() > 0) @(posedge ring_clk);

    // Requests back to back from the master under background traffic
    u_ring.background = 50;
    for (int i = 0; i < 20; i++) reg_check(i % 2 ? REG_ID : REG_WEIGHT_LO);

    // REJECTED while BUSY, with forwarding around the layer's polling
    note("writes while BUSY");
    u_ring.background = 40;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 60; p++) add_pair(random_below(1 << 24), random_below(1 << 24), (k == 1 && p == 0) ? 600 : 0);
      end_offset();
    end
    set_bases(random_base(8'h1C, 6'h1F), random_base(8'h2C, 6'h3F), random_base(8'h3C, 6'h1F), 2, 0);
    start_layer(1);
    reg_write(REG_FEATURE_LO, 32'h0000_0100, OP_REJECTED);
    reg_write(REG_FEATURE_HI, 32'h0000_0001, OP_REJECTED);
    reg_write(REG_WEIGHT_LO, 32'h0000_0100, OP_REJECTED);
    reg_write(REG_WEIGHT_HI, 32'h0000_0001, OP_REJECTED);
    reg_write(REG_OUTPUT_LO, 32'h0000_0100, OP_REJECTED);
    reg_write(REG_OUTPUT_HI, 32'h0000_0001, OP_REJECTED);
    reg_write(REG_OFFSET_COUNT, 32'h0000_0001, OP_REJECTED);
    reg_write(REG_CONTROL, 32'h0000_0001, OP_WRITE_OK);
    reg_read(8'h30, data, OP_REJECTED);
    check_all_registers();
    if (!layer_active || layer_final_taken) fail("bench: busy-time accesses ran past the end of the layer");
    wait_done(40000);
    u_ring.background = 0;
  endtask

  // Each test runs in its own process, which keeps the generated code of each small
  bit started = 0;

  initial begin
    wait (started);
    case (test_name)
      "workload", "mixed", "conflict", "offsets", "layers", "axi_error", "core_reset", "ring_reset", "both_resets",
      "ring", "skid": begin
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      test_conflict();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "offsets") begin
      test_offsets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "layers") begin
      test_layers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi_error") begin
      test_axi_error();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "skid") begin
      test_skid();
      finish_run();
    end
  end

  // Watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = watchdog_us * 1000.0;
    #(limit_ns);
    $display("BENCH FAIL: watchdog at %0t ns", $time);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    u_memory.random_state = u_memory.random_state ^ (64'(seed) << 17);
    u_ring.random_state = u_ring.random_state ^ (64'(seed) << 29);
    $display("%s: seed %0d, clk %0.3f ns, ring_clk %0.3f ns at %0.3f ns", test_name, seed, period_ns,
             ring_period_ns, ring_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    started = 1;
  end

endmodule
