// Configuration ring master
`timescale 1ns/1ps

module scu_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ_OK = 4'h8;
  localparam logic [3:0] OP_WRITE_OK = 4'h9;
  localparam logic [3:0] OP_BUSY = 4'hA;
  localparam logic [3:0] OP_CORE_RESET = 4'hB;
  localparam logic [3:0] OP_REJECTED = 4'hC;

  localparam real CORE_RESET_WINDOW_NS = 14.0;

  // Ticket states
  localparam int PENDING = 0;
  localparam int ANSWERED = 1;
  localparam int DROPPED = 2;

  // Slot expectations
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_EMPTY = 1;
  localparam int EXPECT_WORD = 2;
  localparam int EXPECT_OWN = 3;
  localparam int EXPECT_OWN_OR_TAKEN = 4;

  // Settings, written by the testbench
  bit checks = 0;
  int background = 0;
  int response_limit = 40;
  int response_due = 16;
  logic [63:0] random_state = 64'hfeed_5c0a_0000_0001;

  // Results, read by the testbench
  int errors = 0;
  longint edge_count = 0;
  int words_forwarded = 0;
  int own_responses = 0;
  int inserted_responses = 0;

  // Words waiting for a slot, with their tickets (0 for a word that is not a request to this node)
  logic [47:0] send_queue [$];
  int          send_ticket [$];
  int          next_ticket = 1;
  int          ticket_state [int];
  logic [47:0] ticket_response [int];

  // Word on ring_in
  int in_ticket = 0;

  // Node model
  int          release_edges = 0;
  int          core_low_edges = 0;
  bit          held = 0;
  logic [3:0]  held_op = '0;
  logic [7:0]  held_addr = '0;
  int          held_ticket = 0;
  int          held_slots = 0;
  int          held_age = 0;
  bit          held_late = 0;
  bit          held_core_reset = 0;
  bit          check_taken_slot = 0;
  realtime     core_rise_time = -1000.0;
  bit          take_core_reset = 0;

  // Expectation for the slot that the last edge filled
  int          expect_kind = EXPECT_NONE;
  logic [47:0] expect_word = '0;
  logic [47:0] expect_alternative = '0;
  bit          expect_has_alternative = 0;
  int          expect_ticket = 0;
  logic [3:0]  expect_op = '0;
  logic [7:0]  expect_addr = '0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: ring at %0t ns: %s", $time, message);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic is_request(input logic [3:0] op);
    return op == OP_READ || op == OP_WRITE;
  endfunction

  function automatic logic [47:0] response_word(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data);
    return {op, 4'h0, addr, data};
  endfunction

  // A word for another unit: a request with a hop count, a response or an unused op
  function automatic logic [47:0] foreign_word();
    logic [3:0] op;
    logic [3:0] hop;
    op = 4'(random64());
    hop = 4'(random64());
    if (is_request(op) && hop == 4'h0) hop = 4'h1 + 4'(random64() % 15);
    return {op, hop, 8'(random64()), 32'(random64())};
  endfunction

  // Queue a word and return its ticket
  task automatic send(input logic [47:0] word, output int ticket);
    ticket = 0;
    if (is_request(word[47:44]) && word[43:40] == 4'h0) begin
      ticket = next_ticket;
      next_ticket++;
      ticket_state[ticket] = PENDING;
      ticket_response[ticket] = '0;
    end
    send_queue.push_back(word);
    send_ticket.push_back(ticket);
  endtask

  // Wait until a ticket is answered or dropped
  task automatic wait_ticket(input int ticket, output logic [47:0] response, output bit dropped);
    while (ticket_state[ticket] == PENDING) @(posedge ring_clk);
    dropped = ticket_state[ticket] == DROPPED;
    response = ticket_response[ticket];
  endtask

  // One request to this node, and its response
  task automatic request(input logic [3:0] op, input logic [7:0] addr, input logic [31:0] data,
                         output logic [47:0] response, output bit dropped);
    int ticket;
    send({op, 4'h0, addr, data}, ticket);
    wait_ticket(ticket, response, dropped);
  endtask

  function automatic void answer(input int ticket, input logic [47:0] word);
    if (ticket != 0) begin
      ticket_state[ticket] = ANSWERED;
      ticket_response[ticket] = word;
    end
  endfunction

  function automatic void drop_tickets();
    foreach (ticket_state[t]) begin
      if (ticket_state[t] == PENDING) ticket_state[t] = DROPPED;
    end
  endfunction

  // Check a response that the node inserted in an empty slot
  function automatic void take_inserted(input logic [47:0] word);
    logic [3:0] op;
    logic ok;
    op = word[47:44];
    ok = 1;
    if (word[43:40] != 4'h0 || word[39:32] != held_addr) ok = 0;
    if (op == OP_READ_OK) begin
      if (held_op != OP_READ) ok = 0;
    end else begin
      if (word[31:0] != 32'h0) ok = 0;
      if (op == OP_WRITE_OK) begin
        if (held_op != OP_WRITE) ok = 0;
      end else if (op == OP_CORE_RESET) begin
        if (!held_core_reset) ok = 0;
      end else if (op != OP_REJECTED) begin
        ok = 0;
      end
    end
    if (!ok) begin
      fail($sformatf("response %h does not answer the held request (op %h, addr %h)", word, held_op, held_addr));
    end
    inserted_responses++;
    answer(held_ticket, word);
    held = 0;
  endfunction

  // Compare the slot filled on the last edge with its expectation
  function automatic void check_slot(input logic out_valid, input logic [47:0] out_data);
    case (expect_kind)
      EXPECT_EMPTY: begin
        if (out_valid) begin
          if (held) begin
            take_inserted(out_data);
          end else begin
            fail($sformatf("word %h in a slot that must be empty", out_data));
          end
        end else if (held) begin
          held_slots++;
          if (held_age > response_due && !held_late) begin
            fail($sformatf("empty slot without the response to the request at %h, %0d slots after it was taken",
                           held_addr, held_age));
            held_late = 1;
          end
          if (held_slots > response_limit) begin
            fail($sformatf("no response to the request at %h after %0d empty slots", held_addr, held_slots));
            answer(held_ticket, '0);
            held = 0;
          end
        end
      end
      EXPECT_WORD: begin
        if (!out_valid || out_data != expect_word) begin
          fail($sformatf("slot holds %0b/%h, expected forwarded word %h", out_valid, out_data, expect_word));
        end else begin
          words_forwarded++;
        end
      end
      EXPECT_OWN: begin
        if (out_valid && (out_data == expect_word || (expect_has_alternative && out_data == expect_alternative))) begin
          own_responses++;
          answer(expect_ticket, out_data);
        end else begin
          fail($sformatf("slot holds %0b/%h, expected the answer %h in the request's own slot",
                         out_valid, out_data, expect_word));
          answer(expect_ticket, '0);
        end
      end
      EXPECT_OWN_OR_TAKEN: begin
        if (out_valid && out_data == expect_word) begin
          own_responses++;
          answer(expect_ticket, out_data);
        end else if (!out_valid) begin
          held = 1;
          held_op = expect_op;
          held_addr = expect_addr;
          held_ticket = expect_ticket;
          held_slots = 0;
          held_age = 1;
          held_late = 0;
          held_core_reset = take_core_reset;
        end else begin
          fail($sformatf("slot holds %h, expected %h or an empty slot", out_data, expect_word));
          answer(expect_ticket, '0);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Work out what the node must put in this edge's slot
  function automatic void expect_slot(input logic in_valid, input logic [47:0] in_data, input int ticket);
    logic [3:0] op;
    logic [3:0] hop;
    op = in_data[47:44];
    hop = in_data[43:40];
    expect_kind = EXPECT_EMPTY;
    expect_has_alternative = 0;
    expect_ticket = ticket;
    expect_op = op;
    expect_addr = in_data[39:32];
    if (!in_valid) begin
      expect_kind = EXPECT_EMPTY;
    end else if (!is_request(op)) begin
      expect_kind = EXPECT_WORD;
      expect_word = in_data;
    end else if (hop != 4'h0) begin
      expect_kind = EXPECT_WORD;
      expect_word = {op, hop - 4'h1, in_data[39:0]};
    end else if (held) begin
      expect_kind = EXPECT_OWN;
      expect_word = response_word(OP_BUSY, in_data[39:32], 32'h0);
      expect_alternative = response_word(OP_CORE_RESET, in_data[39:32], 32'h0);
      expect_has_alternative = core_low_edges > 0;
    end else if (core_low_edges >= 3) begin
      expect_kind = EXPECT_OWN;
      expect_word = response_word(OP_CORE_RESET, in_data[39:32], 32'h0);
    end else if (core_low_edges > 0) begin
      expect_kind = EXPECT_OWN_OR_TAKEN;
      expect_word = response_word(OP_CORE_RESET, in_data[39:32], 32'h0);
      take_core_reset = 1;
    end else if ($realtime - core_rise_time < CORE_RESET_WINDOW_NS) begin
      // The node may still see the core in reset, but a request it takes is served
      expect_kind = EXPECT_OWN_OR_TAKEN;
      expect_word = response_word(OP_CORE_RESET, in_data[39:32], 32'h0);
      take_core_reset = 0;
    end else begin
      // Taken off the ring: its slot leaves empty and cannot hold the response yet
      check_taken_slot = 1;
      held = 1;
      held_op = op;
      held_addr = in_data[39:32];
      held_ticket = ticket;
      held_slots = 0;
      held_age = 0;
      held_late = 0;
      held_core_reset = 0;
    end
  endfunction

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  // Drop every word on ring reset, which the master shares
  always @(negedge ring_rst_n) begin
    send_queue.delete();
    send_ticket.delete();
    drop_tickets();
    held = 0;
    ring_in_valid = 0;
    in_ticket = 0;
    #0.01;
    if (checks && ring_out_valid) fail("ring_out_valid high just after ring_rst_n fell");
  end

  always @(posedge rst_n) core_rise_time = $realtime;

  // Drive ring_in between edges
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid = 0;
      ring_in_data = {3{16'(random64())}};
      in_ticket = 0;
      if (checks && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
    end else if (send_queue.size() > 0) begin
      ring_in_valid = 1;
      ring_in_data = send_queue.pop_front();
      in_ticket = send_ticket.pop_front();
    end else if (background > 0 && (random64() % 100) < background) begin
      ring_in_valid = 1;
      ring_in_data = foreign_word();
      in_ticket = 0;
    end else begin
      ring_in_valid = 0;
      ring_in_data = {3{16'(random64())}};
      in_ticket = 0;
    end
  end

  // Check every slot one edge after its word arrived
  always @(posedge ring_clk) begin
    logic        in_valid;
    logic [47:0] in_data;
    logic        out_valid;
    logic [47:0] out_data;
    int          ticket;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    ticket = in_ticket;
    edge_count++;
    if (held) held_age++;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (!rst_n && held) held_core_reset = 1;

    if (!ring_rst_n) begin
      if (checks && out_valid) fail("ring_out_valid high while ring_rst_n is low");
      release_edges = 0;
      held = 0;
      expect_kind = EXPECT_NONE;
      check_taken_slot = 0;
    end else begin
      // Check the slot of the previous edge
      if (checks) begin
        if (check_taken_slot) begin
          if (out_valid) begin
            fail($sformatf("word %h in the slot of a request taken off the ring", out_data));
            if (out_data[39:32] == held_addr && out_data[47]) begin
              answer(held_ticket, out_data);
              held = 0;
            end
          end
        end else begin
          check_slot(out_valid, out_data);
        end
      end
      check_taken_slot = 0;

      // Words on the first two edges after ring_rst_n rises are dropped
      if (release_edges < 3) release_edges++;
      if (release_edges < 3) begin
        expect_kind = EXPECT_EMPTY;
        if (in_valid && ticket != 0) ticket_state[ticket] = DROPPED;
      end else begin
        expect_slot(in_valid, in_data, ticket);
      end
    end
  end

endmodule
