// Configuration ring node

module scu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_async_n,
  input  logic        core_rst_async_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        req,
  output logic [3:0]  req_op,
  output logic [7:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic [3:0]  resp_op,
  input  logic [31:0] resp_data
);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_BUSY = 4'hA;
  localparam logic [3:0] OP_CORE_RESET = 4'hB;

  // Synchronize the core reset and the acknowledge
  logic core_running;
  logic ack_synced;

  scu_sync u_core_sync (
    .clk (ring_clk),
    .d   (core_rst_async_n),
    .q   (core_running)
  );

  scu_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  // Split the incoming word
  logic [3:0]  in_op;
  logic [3:0]  in_hop;
  logic [7:0]  in_addr;
  logic [31:0] in_data;

  assign in_op = ring_in_data[47:44];
  assign in_hop = ring_in_data[43:40];
  assign in_addr = ring_in_data[39:32];
  assign in_data = ring_in_data[31:0];

  // Classify it
  logic held;
  logic answer;
  logic in_request;
  logic for_this_unit;
  logic occupied;
  logic take;
  logic capture;
  logic abandon;
  logic send;

  assign in_request = ring_in_valid && (in_op == OP_READ || in_op == OP_WRITE);
  assign for_this_unit = in_request && in_hop == 4'h0;
  assign occupied = held || answer;
  assign take = for_this_unit && !occupied && core_running;
  assign capture = req && ack_synced;
  assign abandon = held && !capture && !core_running;
  assign send = answer && !ring_in_valid;

  // Select the outgoing word
  logic        out_valid_next;
  logic [47:0] out_data_next;

  always_comb begin
    out_valid_next = 1'b1;
    out_data_next = ring_in_data;
    if (for_this_unit && occupied) begin
      out_data_next = {OP_BUSY, 4'h0, in_addr, 32'h0};
    end else if (for_this_unit && !core_running) begin
      out_data_next = {OP_CORE_RESET, 4'h0, in_addr, 32'h0};
    end else if (take) begin
      out_valid_next = 1'b0;
      out_data_next = 48'h0;
    end else if (in_request) begin
      out_data_next = {in_op, in_hop - 4'h1, in_addr, in_data};
    end else if (send) begin
      out_data_next = {req_op, 4'h0, req_addr, req_data};
    end else if (!ring_in_valid) begin
      out_valid_next = 1'b0;
      out_data_next = 48'h0;
    end
  end

  logic        out_valid;
  logic [47:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_async_n) begin
      out_valid <= 1'b0;
      out_data <= 48'h0;
    end else begin
      out_valid <= out_valid_next;
      out_data <= out_data_next;
    end
  end

  // Drop the output at once when the ring reset is asserted. The data is
  // zero in every empty slot, the part-cycle after assertion included.
  assign ring_out_valid = out_valid && ring_rst_async_n;
  assign ring_out_data = ring_rst_async_n ? out_data : 48'h0;

  // Track the held request and its answer
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_async_n) begin
      held <= 1'b0;
      answer <= 1'b0;
      req <= 1'b0;
    end else begin
      if (take) begin
        held <= 1'b1;
      end else if (capture || abandon) begin
        held <= 1'b0;
      end

      if (capture || abandon) begin
        answer <= 1'b1;
      end else if (send) begin
        answer <= 1'b0;
      end

      // Raise req only after the previous acknowledge has fallen
      if (capture || abandon) begin
        req <= 1'b0;
      end else if (held && !ack_synced && core_running) begin
        req <= 1'b1;
      end
    end
  end

  // Hold the request and then its answer in one word register
  logic word_enable;
  logic word_clk;

  assign word_enable = take || capture || abandon;

  scu_clock_gate u_word_gate (
    .clk     (ring_clk),
    .enable  (word_enable),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take) begin
      req_op <= in_op;
      req_addr <= in_addr;
      req_data <= in_data;
    end else if (capture) begin
      req_op <= resp_op;
      req_data <= resp_data;
    end else begin
      req_op <= OP_CORE_RESET;
      req_data <= 32'h0;
    end
  end

endmodule
