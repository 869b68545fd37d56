// AXI memory model
`timescale 1ns/1ps

module scu_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // Settings, written by the testbench
  int read_latency = 40;
  int read_jitter = 0;
  int ar_stall = 0;
  int ar_pause = 0;
  int r_gap = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_delay = 0;
  int b_fixed = 0;
  int id_delay [16];
  int line_delay [logic [34:0]];
  longint line_release [logic [34:0]];
  int r_error = 0;
  int b_error = 0;
  bit reorder = 0;
  bit interleave = 0;
  bit hold_w = 0;
  bit checks = 0;
  logic [63:0] data_seed = 64'h5c0a_0001_d00d_f00d;
  logic [63:0] random_state = 64'h0123_4567_89ab_cdef;

  // Results, read by the testbench
  int errors = 0;
  longint cycle = 0;
  int reads_outstanding = 0;
  int ar_count = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int r_beats = 0;
  int r_errors_taken = 0;
  int b_errors_taken = 0;
  longint last_fill_cycle = -100;
  longint last_fill_ar = -100;
  longint last_weight_ar = -100;
  longint last_aw = -100;
  int edges_since_release = 0;

  // Contents by 32-byte line, a fixed pattern where never written
  logic [255:0] lines [logic [34:0]];

  // Reads waiting for R, oldest first
  int           read_tag [$];
  logic [3:0]   read_id [$];
  logic [39:0]  read_addr [$];
  int           read_len [$];
  int           read_beat [$];
  longint       read_due [$];
  int           next_tag = 1;
  int           outstanding [16];

  // Accepted AWs and W beats, then whole writes waiting for B
  logic [39:0]  aw_queue [$];
  logic [255:0] w_queue [$];
  logic [39:0]  write_addr [$];
  logic [255:0] write_data [$];
  longint       write_due [$];

  // Handshakes since the last reset
  int aw_taken = 0;
  int w_taken = 0;

  // Cycles left with arready low after an AR
  int ar_pause_left = 0;

  // Beats on the R and B channels
  int r_tag = 0;
  bit r_taken = 0;
  bit b_taken = 0;

  // Channel state for the stability checks
  bit          ar_waiting = 0;
  logic [55:0] ar_held = '0;
  bit          aw_waiting = 0;
  logic [55:0] aw_held = '0;
  bit          w_waiting = 0;
  logic [255:0] w_held = '0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: axi memory at %0t ns: %s", $time, message);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int percent(input int value);
    return (random64() % 100) < value ? 1 : 0;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] pattern(input logic [34:0] index);
    logic [255:0] value;
    for (int part = 0; part < 4; part++) begin
      value[64*part +: 64] = mix64({29'(part), index} ^ data_seed);
    end
    return value;
  endfunction

  function automatic logic [255:0] read_line(input logic [34:0] index);
    if (lines.exists(index)) begin
      return lines[index];
    end
    return pattern(index);
  endfunction

  function automatic void write_line(input logic [34:0] index, input logic [255:0] value);
    lines[index] = value;
  endfunction

  function automatic int write_pending(input logic [39:0] address);
    foreach (aw_queue[i]) begin
      if (aw_queue[i] == address) return 1;
    end
    foreach (write_addr[i]) begin
      if (write_addr[i] == address) return 1;
    end
    return 0;
  endfunction

  function automatic int writes_in_flight();
    return aw_queue.size() + w_queue.size() + write_addr.size();
  endfunction

  // Drop every transfer, as the router does on ARESETn
  task automatic drop_all();
    read_tag.delete();
    read_id.delete();
    read_addr.delete();
    read_len.delete();
    read_beat.delete();
    read_due.delete();
    aw_queue.delete();
    w_queue.delete();
    write_addr.delete();
    write_data.delete();
    write_due.delete();
    foreach (outstanding[i]) outstanding[i] = 0;
    reads_outstanding = 0;
    ar_pause_left = 0;
    last_fill_ar = -100;
    last_weight_ar = -100;
    last_aw = -100;
    aw_taken = 0;
    w_taken = 0;
    r_tag = 0;
    r_taken = 0;
    b_taken = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    rvalid = 0;
    bvalid = 0;
    arready = 0;
    awready = 0;
    wready = 0;
    rlast = 0;
  endtask

  initial begin
    foreach (outstanding[i]) outstanding[i] = 0;
    foreach (id_delay[i]) id_delay[i] = 0;
    awready = 0;
    wready = 0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  // Release every channel at once on reset
  always @(negedge rst_n) begin
    drop_all();
    #0.01;
    if (checks) begin
      if (awvalid || wvalid || arvalid || bready || rready) begin
        fail($sformatf("AXI valid or ready output high just after rst_n fell (aw %0b w %0b ar %0b b %0b r %0b)",
                       awvalid, wvalid, arvalid, bready, rready));
      end
    end
  end

  // Sample handshakes and check the master
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      edges_since_release = 0;
      if (checks && (awvalid || wvalid || arvalid || bready || rready)) begin
        fail("AXI valid or ready output high while rst_n is low");
      end
      drop_all();
    end else begin
      if (edges_since_release < 1000) edges_since_release++;
      if (checks) check_master();
      accept_transfers();
    end
  end

  task automatic check_master();
    // Check the constant outputs
    if (awid != 4'd0) fail($sformatf("awid %0d, expected 0", awid));
    if (awlen != 8'd0) fail($sformatf("awlen %0d, expected 0", awlen));
    if (awsize != 3'd5) fail($sformatf("awsize %0d, expected 5", awsize));
    if (awburst != 2'd1) fail($sformatf("awburst %0d, expected INCR", awburst));
    if (arsize != 3'd5) fail($sformatf("arsize %0d, expected 5", arsize));
    if (arburst != 2'd1) fail($sformatf("arburst %0d, expected INCR", arburst));
    if (wstrb != '1) fail($sformatf("wstrb %h, expected all ones", wstrb));
    if (wlast != 1'b1) fail("wlast low");
    if (arlen[7:1] != 7'd0) fail($sformatf("arlen %0d above 1", arlen));
    if (awaddr[4:0] != 5'd0) fail($sformatf("awaddr %h not aligned to 32 bytes", awaddr));
    if (araddr[4:0] != 5'd0) fail($sformatf("araddr %h not aligned to 32 bytes", araddr));

    // Check that fills and weight reads each offer a new AR at most every two cycles
    if (arvalid && !ar_waiting) begin
      if (arid <= 4'd7) begin
        if (cycle - last_fill_ar < 2) fail("fill AR offered in the cycle after the previous one");
        last_fill_ar = cycle;
      end else if (arid == 4'd8) begin
        if (cycle - last_weight_ar < 2) fail("weight AR offered in the cycle after the previous one");
        last_weight_ar = cycle;
      end
    end

    // Check that every handshake is held with a stable payload
    if (ar_waiting && (!arvalid || {arid, araddr, arlen[3:0]} != ar_held)) begin
      fail("AR dropped or changed before arready");
    end
    if (aw_waiting && (!awvalid || {awid, awaddr, awlen[3:0]} != aw_held)) begin
      fail("AW dropped or changed before awready");
    end
    if (w_waiting && (!wvalid || wdata != w_held)) begin
      fail("W dropped or changed before wready");
    end
    ar_waiting = arvalid && !arready;
    ar_held = {arid, araddr, arlen[3:0]};
    aw_waiting = awvalid && !awready;
    aw_held = {awid, awaddr, awlen[3:0]};
    w_waiting = wvalid && !wready;
    w_held = wdata;

    // Check that W never comes ahead of its AW
    if (wvalid && aw_taken + (awvalid ? 1 : 0) <= w_taken) begin
      fail("W offered before its AW");
    end

    // Check bready and rready out of reset
    if (edges_since_release > 4 && !bready) fail("bready low out of reset");
    // A fill waits at most 2 cycles in the install register, and one more may queue behind it
    if (edges_since_release > 4 && !rready && cycle - last_fill_cycle > 5) begin
      fail("rready low with no feature line taken in the last 5 cycles");
    end

    // Check the read ID, length and the outstanding limits
    if (arvalid && arready) begin
      if (arid > 4'd9) begin
        fail($sformatf("arid %0d is not a listed ID", arid));
      end else if (arid == 4'd8) begin
        if (arlen != 8'd1) fail($sformatf("weight read with arlen %0d", arlen));
        if (araddr[5:0] != 6'd0) fail($sformatf("weight read at %h not aligned to 64 bytes", araddr));
      end else if (arlen != 8'd0) begin
        fail($sformatf("read ID %0d with arlen %0d", arid, arlen));
      end
      if (outstanding[arid] != 0) begin
        fail($sformatf("second read with ID %0d outstanding", arid));
      end
      if (write_pending(araddr) || (awvalid && awaddr == araddr)) begin
        fail($sformatf("read of %h before the B response of its write", araddr));
      end
    end

    // Check the write-back rate
    if (awvalid && awready) begin
      if (cycle - last_aw < 3) fail($sformatf("AW %0d cycles after the previous AW", cycle - last_aw));
      last_aw = cycle;
    end
  endtask

  task automatic accept_transfers();
    // Take a read request
    if (arvalid && arready) begin
      read_tag.push_back(next_tag);
      read_id.push_back(arid);
      read_addr.push_back(araddr);
      read_len.push_back(int'(arlen[0]));
      read_beat.push_back(0);
      read_due.push_back(cycle + read_latency + id_delay[arid] + (line_delay.exists(araddr[39:5]) ? line_delay[araddr[39:5]] : 0) +
                         ((read_jitter > 0) ? int'(random64() % (read_jitter + 1)) : 0));
      next_tag++;
      outstanding[arid]++;
      reads_outstanding++;
      ar_count++;
      ar_pause_left = ar_pause;
    end

    // Retire an R beat
    r_taken = 0;
    if (rvalid && rready) begin
      r_taken = 1;
      r_beats++;
      if (rresp != 2'b00) r_errors_taken++;
      if (rid <= 4'd7) last_fill_cycle = cycle;
      foreach (read_tag[i]) begin
        if (read_tag[i] == r_tag) begin
          read_beat[i]++;
          if (read_beat[i] > read_len[i]) begin
            outstanding[read_id[i]]--;
            reads_outstanding--;
            read_tag.delete(i);
            read_id.delete(i);
            read_addr.delete(i);
            read_len.delete(i);
            read_beat.delete(i);
            read_due.delete(i);
          end
          break;
        end
      end
    end

    // Take a write address, then its data
    if (awvalid && awready) begin
      aw_queue.push_back(awaddr);
      aw_count++;
      aw_taken++;
    end
    if (wvalid && wready) begin
      w_count++;
      w_taken++;
      w_queue.push_back(wdata);
    end

    // Pair them in order; a slave may take W ahead of its AW
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write_addr.push_back(aw_queue.pop_front());
      write_data.push_back(w_queue.pop_front());
      write_due.push_back(cycle + 1 + b_fixed + ((b_delay > 0) ? int'(random64() % (b_delay + 1)) : 0));
    end

    // Commit a write when its B response is taken
    b_taken = 0;
    if (bvalid && bready) begin
      b_taken = 1;
      b_count++;
      if (bresp != 2'b00) b_errors_taken++;
      write_line(write_addr[0][39:5], write_data[0]);
      void'(write_addr.pop_front());
      void'(write_data.pop_front());
      void'(write_due.pop_front());
    end
  endtask

  // Hold a line's reads until the testbench names the cycle
  function automatic bit released(input logic [34:0] index);
    return !line_release.exists(index) || cycle >= line_release[index];
  endfunction

  // Pick the next R beat: the oldest read of each ID may go, in any order across IDs
  function automatic int pick_read();
    int candidates [$];
    int busy_ids [16];
    foreach (busy_ids[i]) busy_ids[i] = 0;
    if (!interleave) begin
      foreach (read_tag[i]) begin
        if (read_beat[i] > 0) return i;
      end
    end
    foreach (read_tag[i]) begin
      if (busy_ids[read_id[i]] == 0) begin
        busy_ids[read_id[i]] = 1;
        if (read_due[i] <= cycle && released(read_addr[i][39:5])) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    if (!reorder) return candidates[0];
    return candidates[random64() % candidates.size()];
  endfunction

  function automatic logic [1:0] error_code();
    case (random64() % 4)
      0: return 2'b01;
      1: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // Drive the slave outputs between clock edges
  always @(negedge clk) begin
    if (!rst_n) begin
      drop_all();
    end else begin
      int pick;
      if (ar_pause_left > 0) begin
        arready = 0;
        ar_pause_left--;
      end else begin
        arready = !percent(ar_stall);
      end
      awready = !percent(aw_stall);
      wready = !hold_w && !percent(w_stall);

      if (!rvalid || r_taken) begin
        rvalid = 0;
        rlast = 0;
        pick = percent(r_gap) ? -1 : pick_read();
        if (pick >= 0) begin
          rvalid = 1;
          r_tag = read_tag[pick];
          rid = read_id[pick];
          rdata = read_line(read_addr[pick][39:5] + 35'(read_beat[pick]));
          rlast = (read_beat[pick] == read_len[pick]);
          rresp = 2'b00;
          if (percent(r_error)) begin
            rresp = error_code();
          end
        end else begin
          rid = 4'(random64());
          rdata = {4{random64()}};
          rresp = 2'(random64());
          rlast = random64() % 2 == 1;
        end
      end
      r_taken = 0;

      if (!bvalid || b_taken) begin
        bvalid = 0;
        bid = 4'(random64());
        bresp = 2'(random64());
        if (write_addr.size() > 0 && write_due[0] <= cycle) begin
          bvalid = 1;
          bid = 4'd0;
          bresp = 2'b00;
          if (percent(b_error)) begin
            bresp = error_code();
          end
        end
      end
      b_taken = 0;
    end
  end

endmodule
