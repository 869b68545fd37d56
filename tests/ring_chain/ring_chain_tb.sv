// Two-node ring chain testbench

`timescale 1ns / 1ps

module ring_chain_tb;

  localparam logic [3:0] READ = 4'h1;
  localparam logic [3:0] WRITE = 4'h2;
  localparam logic [3:0] READ_OK = 4'h8;
  localparam logic [3:0] WRITE_OK = 4'h9;
  localparam logic [3:0] BUSY = 4'hA;
  localparam logic [3:0] CORE_RESET = 4'hB;

  localparam int LOG_SIZE = 8192;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.23;
    forever #2.0013 ring_clk = !ring_clk;
  end

  // Resets
  logic ring_rst_n = 1'b0;
  logic core_rst_n_a = 1'b0;
  logic core_rst_n_b = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  // Ring wiring: master -> node A -> node B -> master
  logic        a_in_valid = 1'b0;
  logic [47:0] a_in_data = 48'h0;
  logic        a_out_valid;
  logic [47:0] a_out_data;
  logic        b_out_valid;
  logic [47:0] b_out_data;

  // Clock-side stub controls
  logic stall_a = 1'b0;
  logic stall_b = 1'b0;
  int   delay_a = 3;
  int   delay_b = 5;
  int   hold_a = 0;
  int   hold_b = 2;
  int   executed_a;
  int   executed_b;
  int   stub_errors_a;
  int   stub_errors_b;

  // Node A and its clock side
  logic        a_ring_rst_async_n;
  logic        a_ring_reset_unused;
  logic        a_core_rst_async_n;
  logic        a_core_reset;
  logic        a_req;
  logic [3:0]  a_req_op;
  logic [7:0]  a_req_addr;
  logic [31:0] a_req_data;
  logic        a_ack;
  logic [3:0]  a_resp_op;
  logic [31:0] a_resp_data;

  scu_reset_sync u_a_ring_reset (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (a_ring_rst_async_n),
    .rst_sync    (a_ring_reset_unused)
  );

  scu_reset_sync u_a_core_reset (
    .clk         (clk),
    .rst_n       (core_rst_n_a),
    .scan_mode   (scan_mode),
    .rst_async_n (a_core_rst_async_n),
    .rst_sync    (a_core_reset)
  );

  scu_ring_node u_node_a (
    .ring_clk         (ring_clk),
    .ring_rst_async_n (a_ring_rst_async_n),
    .core_rst_async_n (a_core_rst_async_n),
    .scan_en          (scan_en),
    .ring_in_valid    (a_in_valid),
    .ring_in_data     (a_in_data),
    .ring_out_valid   (a_out_valid),
    .ring_out_data    (a_out_data),
    .req              (a_req),
    .req_op           (a_req_op),
    .req_addr         (a_req_addr),
    .req_data         (a_req_data),
    .ack              (a_ack),
    .resp_op          (a_resp_op),
    .resp_data        (a_resp_data)
  );

  ring_chain_stub u_stub_a (
    .clk       (clk),
    .reset     (a_core_reset),
    .stall     (stall_a),
    .delay     (delay_a),
    .hold      (hold_a),
    .req       (a_req),
    .req_op    (a_req_op),
    .req_addr  (a_req_addr),
    .req_data  (a_req_data),
    .ack       (a_ack),
    .resp_op   (a_resp_op),
    .resp_data (a_resp_data),
    .executed  (executed_a),
    .errors    (stub_errors_a)
  );

  // Node B and its clock side
  logic        b_ring_rst_async_n;
  logic        b_ring_reset_unused;
  logic        b_core_rst_async_n;
  logic        b_core_reset;
  logic        b_req;
  logic [3:0]  b_req_op;
  logic [7:0]  b_req_addr;
  logic [31:0] b_req_data;
  logic        b_ack;
  logic [3:0]  b_resp_op;
  logic [31:0] b_resp_data;

  scu_reset_sync u_b_ring_reset (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (b_ring_rst_async_n),
    .rst_sync    (b_ring_reset_unused)
  );

  scu_reset_sync u_b_core_reset (
    .clk         (clk),
    .rst_n       (core_rst_n_b),
    .scan_mode   (scan_mode),
    .rst_async_n (b_core_rst_async_n),
    .rst_sync    (b_core_reset)
  );

  scu_ring_node u_node_b (
    .ring_clk         (ring_clk),
    .ring_rst_async_n (b_ring_rst_async_n),
    .core_rst_async_n (b_core_rst_async_n),
    .scan_en          (scan_en),
    .ring_in_valid    (a_out_valid),
    .ring_in_data     (a_out_data),
    .ring_out_valid   (b_out_valid),
    .ring_out_data    (b_out_data),
    .req              (b_req),
    .req_op           (b_req_op),
    .req_addr         (b_req_addr),
    .req_data         (b_req_data),
    .ack              (b_ack),
    .resp_op          (b_resp_op),
    .resp_data        (b_resp_data)
  );

  ring_chain_stub u_stub_b (
    .clk       (clk),
    .reset     (b_core_reset),
    .stall     (stall_b),
    .delay     (delay_b),
    .hold      (hold_b),
    .req       (b_req),
    .req_op    (b_req_op),
    .req_addr  (b_req_addr),
    .req_data  (b_req_data),
    .ack       (b_ack),
    .resp_op   (b_resp_op),
    .resp_data (b_resp_data),
    .executed  (executed_b),
    .errors    (stub_errors_b)
  );

  // Log every ring edge. Edge n samples in[n]; the words leaving the
  // nodes after edge n are a_out[n] and b_out[n].
  int          edge_count = 0;
  logic        in_valid_log [LOG_SIZE];
  logic [47:0] in_data_log [LOG_SIZE];
  logic        a_valid_log [LOG_SIZE];
  logic [47:0] a_data_log [LOG_SIZE];
  logic        b_valid_log [LOG_SIZE];
  logic [47:0] b_data_log [LOG_SIZE];

  always @(posedge ring_clk) begin
    edge_count = edge_count + 1;
    in_valid_log[edge_count] = a_in_valid;
    in_data_log[edge_count] = a_in_data;
  end

  // Drive the master side on the falling edge: queued words first, then
  // the loop from node B when it is closed
  logic [48:0] inject_queue [256];
  int          queue_head = 0;
  int          queue_tail = 0;
  logic        loop_closed = 1'b0;
  int          empty_slot_errors = 0;

  always @(negedge ring_clk) begin
    a_valid_log[edge_count] = a_out_valid;
    a_data_log[edge_count] = a_out_data;
    b_valid_log[edge_count] = b_out_valid;
    b_data_log[edge_count] = b_out_data;
    if ((!a_out_valid && a_out_data !== 48'h0) || (!b_out_valid && b_out_data !== 48'h0)) begin
      empty_slot_errors = empty_slot_errors + 1;
    end
    if (queue_head != queue_tail) begin
      {a_in_valid, a_in_data} = inject_queue[queue_head % 256];
      queue_head = queue_head + 1;
    end else if (loop_closed) begin
      a_in_valid = b_out_valid;
      a_in_data = b_out_data;
    end else begin
      a_in_valid = 1'b0;
    end
    // Drive junk data in empty slots, which the nodes must not pass on
    if (!a_in_valid) begin
      a_in_data = {16'hD0D0, 32'(edge_count)} | 48'h1;
    end
  end

  // Test tasks
  int errors = 0;

  function automatic logic [47:0] word(input logic [3:0] op, input logic [3:0] hop,
                                       input logic [7:0] addr, input logic [31:0] data);
    return {op, hop, addr, data};
  endfunction

  task automatic push(input logic [47:0] data);
    inject_queue[queue_tail % 256] = {1'b1, data};
    queue_tail = queue_tail + 1;
  endtask

  task automatic push_gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      inject_queue[queue_tail % 256] = {1'b0, 48'h0};
      queue_tail = queue_tail + 1;
    end
  endtask

  // Return the edge at which queue entry number index is sampled
  function automatic int sample_edge(input int index);
    int queued;
    queued = index - queue_head;
    return edge_count + 1 + queued;
  endfunction

  // Wake up 1 ns after a rising edge, so that pushed words go out on the
  // next falling edge
  task automatic wait_edges(input int count);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("%0t   FAILED: %s", $time, what);
      errors = errors + 1;
    end
  endtask

  task automatic expect_word(input logic b_side, input int at_edge, input logic [47:0] expected,
                             input string what);
    logic        valid;
    logic [47:0] data;
    valid = b_side ? b_valid_log[at_edge] : a_valid_log[at_edge];
    data = b_side ? b_data_log[at_edge] : a_data_log[at_edge];
    if (!valid || data !== expected) begin
      $display("%0t   FAILED: %s: %s out after edge %0d is %0b/%012h, expected %012h", $time, what,
               b_side ? "B" : "A", at_edge, valid, data, expected);
      errors = errors + 1;
    end
  endtask

  task automatic expect_empty(input logic b_side, input int at_edge, input string what);
    logic valid;
    valid = b_side ? b_valid_log[at_edge] : a_valid_log[at_edge];
    if (valid !== 1'b0) begin
      $display("%0t   FAILED: %s: %s out after edge %0d is not empty", $time, what,
               b_side ? "B" : "A", at_edge);
      errors = errors + 1;
    end
  endtask

  // Find the first response word with the given op at B out in [from, to]
  function automatic int find_b(input int from, input int to, input logic [3:0] op);
    for (int e = from; e <= to; e++) begin
      if (b_valid_log[e] && b_data_log[e][47:44] == op && b_data_log[e][43:40] == 4'h0) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Send one request and return the response seen at B out
  task automatic transact(input logic [47:0] request, input int timeout, output logic [47:0] response,
                          output int response_edge);
    int sent;
    sent = sample_edge(queue_tail);
    push(request);
    response_edge = -1;
    response = 48'h0;
    for (int i = 0; i < timeout && response_edge < 0; i++) begin
      wait_edges(1);
      for (int e = sent; e <= edge_count && response_edge < 0; e++) begin
        if (b_valid_log[e] && b_data_log[e][47] && b_data_log[e][39:32] == request[39:32]) begin
          response_edge = e;
          response = b_data_log[e];
        end
      end
    end
  endtask

  task automatic expect_response(input logic [47:0] request, input logic [47:0] expected,
                                 input string what);
    logic [47:0] response;
    int          at_edge;
    transact(request, 40, response, at_edge);
    if (at_edge < 0) begin
      $display("%0t   FAILED: %s: no response", $time, what);
      errors = errors + 1;
    end else if (response !== expected) begin
      $display("%0t   FAILED: %s: response %012h, expected %012h", $time, what, response, expected);
      errors = errors + 1;
    end
    wait_edges(4);
  endtask

  // Release the ring reset just after an edge so that edge numbers are exact
  int release_edge;

  task automatic ring_reset_pulse(input realtime low_time);
    ring_rst_n = 1'b0;
    #0.01;
    check(a_out_valid === 1'b0 && b_out_valid === 1'b0, "ring_out_valid falls at once with ring_rst_n");
    check(a_out_data === 48'h0 && b_out_data === 48'h0, "ring_out_data is zero at once with ring_rst_n");
    #(low_time - 0.01);
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  // Tests
  logic [47:0] response;
  int          at_edge;
  int          first;
  int          gap_edge;
  int          executed_before;
  logic [31:0] last_value;
  int          writes_taken;
  int          core_answers;

  initial begin
    $display("ring_chain: two nodes, clk 1.000 ns, ring_clk 4.003 ns");

    // Start from reset with both clocks running
    #40;
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    ring_reset_pulse(16.0);

    $display("ring_chain: words on the first two edges after ring reset are dropped");
    push(word(READ, 4'h5, 8'h11, 32'h1));
    push(word(READ, 4'h5, 8'h12, 32'h2));
    push(word(READ, 4'h0, 8'h04, 32'h0));
    push(word(READ, 4'h5, 8'h13, 32'h3));
    wait_edges(30);
    expect_empty(1'b0, release_edge + 1, "edge 1 word dropped");
    expect_empty(1'b0, release_edge + 2, "edge 2 word dropped");
    expect_empty(1'b0, release_edge + 3, "edge 3 request for A taken off");
    expect_word(1'b0, release_edge + 4, word(READ, 4'h4, 8'h13, 32'h3), "edge 4 word forwarded by A");
    expect_word(1'b1, release_edge + 5, word(READ, 4'h3, 8'h13, 32'h3), "edge 4 word forwarded by B");
    at_edge = find_b(release_edge + 5, edge_count, READ_OK);
    check(at_edge > 0, "request on the third edge is served");
    check(b_data_log[at_edge] == word(READ_OK, 4'h0, 8'h04, 32'h0), "response to the third-edge request");

    $display("ring_chain: write and read node A and node B");
    expect_response(word(WRITE, 4'h0, 8'h04, 32'hA000_0004), word(WRITE_OK, 4'h0, 8'h04, 32'h0), "write A");
    expect_response(word(WRITE, 4'h1, 8'h08, 32'hB000_0008), word(WRITE_OK, 4'h0, 8'h08, 32'h0), "write B");
    expect_response(word(READ, 4'h0, 8'h04, 32'h0), word(READ_OK, 4'h0, 8'h04, 32'hA000_0004), "read A");
    expect_response(word(READ, 4'h1, 8'h08, 32'h0), word(READ_OK, 4'h0, 8'h08, 32'hB000_0008), "read B");
    expect_response(word(READ, 4'h1, 8'h04, 32'h0), word(READ_OK, 4'h0, 8'h04, 32'h0), "read B other register");

    $display("ring_chain: request to B passes A with hop decremented, B's response passes A intact");
    first = sample_edge(queue_tail);
    push(word(READ, 4'h1, 8'h08, 32'h5555_0000));
    wait_edges(30);
    expect_word(1'b0, first, word(READ, 4'h0, 8'h08, 32'h5555_0000), "A forwards the request to B with hop 0");
    expect_empty(1'b1, first + 1, "B takes its request off the ring");
    at_edge = find_b(first + 1, edge_count, READ_OK);
    check(at_edge > 0, "B answers");
    response = b_data_log[at_edge];
    check(response == word(READ_OK, 4'h0, 8'h08, 32'hB000_0008), "B's response");
    first = sample_edge(queue_tail);
    push(response);
    wait_edges(6);
    expect_word(1'b0, first, response, "A forwards B's response unchanged");
    expect_word(1'b1, first + 1, response, "B forwards its own response unchanged");
    check(executed_a == 3 && executed_b == 4, "no node executed a response as a request");

    $display("ring_chain: responses and unknown ops pass unchanged, hop counts down");
    first = sample_edge(queue_tail);
    push(word(WRITE_OK, 4'h3, 8'h20, 32'h0));
    push(word(4'h5, 4'h0, 8'h21, 32'hDEAD_BEEF));
    push(word(4'h0, 4'h0, 8'h22, 32'h1));
    push(word(WRITE, 4'h7, 8'h23, 32'h2));
    push(word(CORE_RESET, 4'h0, 8'h24, 32'h0));
    wait_edges(8);
    expect_word(1'b1, first + 1, word(WRITE_OK, 4'h3, 8'h20, 32'h0), "response with hop 3");
    expect_word(1'b1, first + 2, word(4'h5, 4'h0, 8'h21, 32'hDEAD_BEEF), "unknown op 5");
    expect_word(1'b1, first + 3, word(4'h0, 4'h0, 8'h22, 32'h1), "unknown op 0");
    expect_word(1'b1, first + 4, word(WRITE, 4'h5, 8'h23, 32'h2), "request with hop 7");
    expect_word(1'b1, first + 5, word(CORE_RESET, 4'h0, 8'h24, 32'h0), "response with hop 0");

    $display("ring_chain: closed loop, B's response goes round A and B once more");
    loop_closed = 1'b1;
    first = sample_edge(queue_tail);
    push(word(READ, 4'h1, 8'h08, 32'h0));
    wait_edges(40);
    loop_closed = 1'b0;
    at_edge = find_b(first + 1, edge_count, READ_OK);
    check(at_edge > 0, "B answers in the closed loop");
    check(at_edge > 0 && find_b(at_edge + 1, edge_count, READ_OK) == at_edge + 2,
          "response passes A and B again");
    check(at_edge > 0 && b_data_log[at_edge + 2] == word(READ_OK, 4'h0, 8'h08, 32'hB000_0008),
          "response intact after a second pass");
    check(executed_a == 3 && executed_b == 5, "looped response executed nowhere");
    wait_edges(100);

    $display("ring_chain: second request while A holds one gets BUSY in its own slot");
    first = sample_edge(queue_tail);
    push(word(READ, 4'h0, 8'h04, 32'h0));
    push(word(WRITE, 4'h0, 8'h0C, 32'h1234_5678));
    wait_edges(30);
    expect_empty(1'b0, first, "first request taken off");
    expect_word(1'b0, first + 1, word(BUSY, 4'h0, 8'h0C, 32'h0), "BUSY in the second request's slot");
    expect_word(1'b1, first + 2, word(BUSY, 4'h0, 8'h0C, 32'h0), "BUSY passes B");
    at_edge = find_b(first + 3, edge_count, READ_OK);
    check(at_edge > 0 && b_data_log[at_edge] == word(READ_OK, 4'h0, 8'h04, 32'hA000_0004),
          "first request still answered");
    expect_response(word(READ, 4'h0, 8'h0C, 32'h0), word(READ_OK, 4'h0, 8'h0C, 32'h0), "BUSY write not done");

    $display("ring_chain: request while the answer waits for a slot gets BUSY");
    delay_a = 0;
    first = sample_edge(queue_tail);
    push(word(READ, 4'h0, 8'h04, 32'h0));
    for (int i = 0; i < 12; i++) begin
      push(word(READ, 4'h9, 8'h40 + 8'(i), 32'h0));
    end
    push(word(READ, 4'h0, 8'h08, 32'h0));
    wait_edges(30);
    for (int i = 0; i < 12; i++) begin
      expect_word(1'b0, first + 1 + i, word(READ, 4'h8, 8'h40 + 8'(i), 32'h0), "stream forwarded");
    end
    expect_word(1'b0, first + 13, word(BUSY, 4'h0, 8'h08, 32'h0), "BUSY behind the stream");
    expect_word(1'b0, first + 14, word(READ_OK, 4'h0, 8'h04, 32'hA000_0004), "answer in the first empty slot");
    delay_a = 3;

    $display("ring_chain: request right after an answer waits for ack to fall");
    delay_a = 0;
    hold_a = 24;
    first = sample_edge(queue_tail);
    push(word(READ, 4'h0, 8'h04, 32'h0));
    for (int i = 0; i < 4; i++) begin
      push_gap(1);
      push(word(WRITE, 4'h0, 8'h0C, 32'h7000_0000 + 32'(i)));
    end
    wait_edges(50);
    gap_edge = -1;
    for (int e = first + 1; e <= first + 8; e++) begin
      if (in_valid_log[e] && !a_valid_log[e]) begin
        check(gap_edge < 0, "one write taken");
        gap_edge = e;
      end
    end
    check(gap_edge > 0, "a write is taken after the answer");
    check(gap_edge > 0 && a_valid_log[gap_edge - 1] && a_data_log[gap_edge - 1] == word(READ_OK, 4'h0, 8'h04, 32'hA000_0004),
          "answer sent in the gap before the taken write");
    at_edge = find_b(gap_edge, edge_count, WRITE_OK);
    check(at_edge > 0 && b_data_log[at_edge] == word(WRITE_OK, 4'h0, 8'h0C, 32'h0), "taken write answered WRITE_OK");
    check(find_b(gap_edge + 1, edge_count, READ_OK) < 0, "no stale answer");
    expect_response(word(READ, 4'h0, 8'h0C, 32'h0),
                    word(READ_OK, 4'h0, 8'h0C, 32'h7000_0000 + 32'((gap_edge - first - 2) / 2)),
                    "taken write done once");
    expect_response(word(WRITE, 4'h0, 8'h0C, 32'h0), word(WRITE_OK, 4'h0, 8'h0C, 32'h0), "restore register");
    delay_a = 3;
    hold_a = 0;

    $display("ring_chain: core reset, request for B answered CORE_RESET in its own slot");
    core_rst_n_b = 1'b0;
    wait_edges(3);
    first = sample_edge(queue_tail);
    push(word(READ, 4'h1, 8'h08, 32'h0));
    push(word(READ, 4'h0, 8'h04, 32'h0));
    wait_edges(20);
    expect_word(1'b1, first + 1, word(CORE_RESET, 4'h0, 8'h08, 32'h0), "CORE_RESET in the request's slot");
    at_edge = find_b(first + 2, edge_count, READ_OK);
    check(at_edge > 0 && b_data_log[at_edge] == word(READ_OK, 4'h0, 8'h04, 32'hA000_0004),
          "A keeps serving while B's core is in reset");
    wait_edges(2);
    core_rst_n_b = 1'b1;
    wait_edges(6);
    expect_response(word(READ, 4'h1, 8'h08, 32'h0), word(READ_OK, 4'h0, 8'h08, 32'h0),
                    "B served after core reset, registers cleared");

    $display("ring_chain: core reset while B holds a request, CORE_RESET in the first empty slot");
    stall_b = 1'b1;
    first = sample_edge(queue_tail);
    push(word(WRITE, 4'h1, 8'h08, 32'hCAFE_0001));
    wait_edges(10);
    check(b_req === 1'b1, "B holds the request");
    core_rst_n_b = 1'b0;
    first = sample_edge(queue_tail);
    for (int i = 0; i < 8; i++) begin
      push(word(READ, 4'h9, 8'h50 + 8'(i), 32'h0));
    end
    #16.0;
    core_rst_n_b = 1'b1;
    stall_b = 1'b0;
    wait_edges(20);
    for (int i = 0; i < 8; i++) begin
      expect_word(1'b1, first + 1 + i, word(READ, 4'h7, 8'h50 + 8'(i), 32'h0), "stream through B");
    end
    expect_word(1'b1, first + 9, word(CORE_RESET, 4'h0, 8'h08, 32'h0), "CORE_RESET after the stream");
    check(b_req === 1'b0 && b_ack === 1'b0, "B handshake idle after core reset");
    executed_before = executed_b;
    expect_response(word(READ, 4'h1, 8'h08, 32'h0), word(READ_OK, 4'h0, 8'h08, 32'h0),
                    "B served after core reset, abandoned write not done");
    check(executed_b == executed_before + 1, "abandoned request not executed after core reset");

    $display("ring_chain: ring reset before clk takes a write, the write is dropped");
    delay_a = 40;
    first = sample_edge(queue_tail);
    push(word(WRITE, 4'h0, 8'h0C, 32'h0BAD_0001));
    push_gap(1);
    push(word(READ, 4'h9, 8'h60, 32'h0));
    wait_edges(3);
    check(a_req === 1'b1, "A has raised req");
    ring_reset_pulse(16.0);
    delay_a = 3;
    wait_edges(2);
    check(a_ack === 1'b0, "clk side dropped ack");
    expect_response(word(READ, 4'h0, 8'h0C, 32'h0), word(READ_OK, 4'h0, 8'h0C, 32'h0),
                    "A served after ring reset, write dropped");

    $display("ring_chain: ring reset after clk took a write, the write stays done");
    delay_a = 2;
    push(word(WRITE, 4'h0, 8'h0C, 32'h600D_0002));
    wait_edges(1);
    wait (a_ack === 1'b1);
    ring_reset_pulse(16.0);
    first = sample_edge(queue_tail);
    push(word(READ, 4'h5, 8'h70, 32'h0));
    push(word(READ, 4'h5, 8'h71, 32'h0));
    push(word(READ, 4'h0, 8'h0C, 32'h0));
    wait_edges(30);
    check(first == release_edge + 1, "words placed on the first edges after release");
    expect_empty(1'b1, first + 1, "edge 1 word dropped");
    expect_empty(1'b1, first + 2, "edge 2 word dropped");
    at_edge = find_b(first + 3, edge_count, READ_OK);
    check(at_edge > 0 && b_data_log[at_edge] == word(READ_OK, 4'h0, 8'h0C, 32'h600D_0002),
          "third-edge read shows the write done");
    check(a_req === 1'b0 && a_ack === 1'b0, "A handshake idle");

    $display("ring_chain: both resets together");
    delay_a = 3;
    stall_a = 1'b1;
    push(word(READ, 4'h0, 8'h04, 32'h0));
    wait_edges(4);
    core_rst_n_a = 1'b0;
    core_rst_n_b = 1'b0;
    ring_reset_pulse(16.0);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    stall_a = 1'b0;
    wait_edges(4);
    expect_response(word(READ, 4'h0, 8'h04, 32'h0), word(READ_OK, 4'h0, 8'h04, 32'h0),
                    "A served after both resets");
    expect_response(word(READ, 4'h1, 8'h08, 32'h0), word(READ_OK, 4'h0, 8'h08, 32'h0),
                    "B served after both resets");

    $display("ring_chain: requests on consecutive edges after a core reset ends");
    core_rst_n_a = 1'b0;
    #16.0;
    core_rst_n_a = 1'b1;
    first = sample_edge(queue_tail);
    for (int i = 0; i < 8; i++) begin
      push(word(READ, 4'h0, 8'h04, 32'h0));
    end
    wait_edges(30);
    gap_edge = -1;
    for (int i = 0; i < 8; i++) begin
      if (gap_edge < 0 && !a_valid_log[first + i]) begin
        gap_edge = i;
      end else if (gap_edge < 0) begin
        expect_word(1'b0, first + i, word(CORE_RESET, 4'h0, 8'h04, 32'h0), "CORE_RESET until the core runs");
      end else begin
        expect_word(1'b0, first + i, word(BUSY, 4'h0, 8'h04, 32'h0), "BUSY after the request is taken");
      end
    end
    check(gap_edge >= 0 && gap_edge <= 3, "taken within 4 ring edges of the core reset release");
    $display("ring_chain:   request taken on ring edge %0d after rst_n rose", gap_edge + 1);
    at_edge = find_b(first + 8, edge_count, READ_OK);
    check(at_edge > 0 && b_data_log[at_edge] == word(READ_OK, 4'h0, 8'h04, 32'h0), "taken request answered");

    $display("ring_chain: ring reset at every point of a handshake");
    delay_a = 2;
    last_value = 32'h0;
    writes_taken = 0;
    for (int k = 0; k < 12; k++) begin
      executed_before = executed_a;
      push(word(WRITE, 4'h0, 8'h0C, 32'h5000_0000 + 32'(k)));
      wait_edges(k);
      #(0.37 * (k % 8));
      ring_reset_pulse(16.0);
      first = sample_edge(queue_tail);
      push_gap(2);
      push(word(READ, 4'h0, 8'h0C, 32'h0));
      wait_edges(30);
      at_edge = find_b(first + 2, edge_count, READ_OK);
      check(at_edge > 0, "read on the third edge after ring reset served");
      if (at_edge > 0) begin
        response = b_data_log[at_edge];
        check(executed_a == executed_before + 1 || executed_a == executed_before + 2,
              "write done at most once, read done");
        if (executed_a == executed_before + 2) begin
          last_value = 32'h5000_0000 + 32'(k);
        end
        check(response[31:0] == last_value, "read shows the write exactly when clk took it");
        writes_taken = writes_taken + executed_a - executed_before - 1;
      end
      check(a_req === 1'b0 && a_ack === 1'b0, "A handshake idle after ring reset");
    end

    $display("ring_chain:   %0d of 12 writes taken by clk before the ring reset", writes_taken);
    check(writes_taken > 0 && writes_taken < 12, "ring reset hit both sides of the write");

    $display("ring_chain: core reset at every point of a handshake");
    core_answers = 0;
    for (int k = 0; k < 12; k++) begin
      first = sample_edge(queue_tail);
      push(word(WRITE, 4'h1, 8'h04, 32'h6000_0000 + 32'(k)));
      wait_edges(k);
      #(0.37 * (k % 8));
      core_rst_n_b = 1'b0;
      #16.0;
      core_rst_n_b = 1'b1;
      wait_edges(30);
      at_edge = find_b(first + 1, edge_count, WRITE_OK);
      if (at_edge < 0) begin
        at_edge = find_b(first + 1, edge_count, CORE_RESET);
      end
      check(at_edge > 0, "write answered WRITE_OK or CORE_RESET");
      if (at_edge > 0 && b_data_log[at_edge][47:44] == CORE_RESET) begin
        core_answers = core_answers + 1;
      end
      check(b_req === 1'b0 && b_ack === 1'b0, "B handshake idle after core reset");
      expect_response(word(READ, 4'h1, 8'h04, 32'h0), word(READ_OK, 4'h0, 8'h04, 32'h0),
                      "B served after core reset, registers cleared");
    end

    $display("ring_chain:   %0d of 12 writes answered CORE_RESET", core_answers);
    check(core_answers > 0 && core_answers < 12, "core reset hit both sides of the write");

    check(empty_slot_errors == 0, "ring_out_data zero in every empty slot");
    check(stub_errors_a == 0 && stub_errors_b == 0, "request fields stable while req high");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
