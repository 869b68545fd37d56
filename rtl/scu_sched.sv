// Reuse-ordering scheduler

module scu_sched #(
  parameter int COLUMNS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [23:0] lookup_row,
  input  logic [23:0] lookup_out_row,
  input  logic        lookup_weight_bank,

  output logic        tag_read,
  output logic [7:0]  tag_read_set,
  input  logic        line_valid,
  input  logic [13:0] line_tag,
  output logic        tag_write,
  output logic [7:0]  tag_write_set,
  output logic [13:0] tag_write_tag,

  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [2:0]  fill_req_id,
  output logic [21:0] fill_req_line,
  input  logic        install_pending,
  input  logic        install_done,
  input  logic [2:0]  install_id,
  output logic [7:0]  install_set,

  output logic        issue_valid,
  input  logic        issue_hold,
  output logic [23:0] issue_out_row,
  output logic [7:0]  issue_set,
  output logic [1:0]  issue_feature_bank,
  output logic        issue_weight_bank,

  output logic        sched_idle
);

  localparam int ENTRIES = 32;
  localparam int MISSES = 8;
  localparam int PHASES = 8 / COLUMNS;
  localparam int ORDER_BITS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the age matrix that is set while entry i is older than entry j (i < j)
  function automatic int order_index(int i, int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Miss registers
  logic [MISSES-1:0]        miss_valid;
  logic [MISSES-1:0]        miss_reserved;
  logic [MISSES-1:0]        miss_sent;
  logic [MISSES-1:0][21:0]  miss_line;
  logic [MISSES-1:0]        miss_free;
  logic [2:0]               free_id;
  logic                     miss_room;
  logic [MISSES-1:0][7:0]   miss_set;

  // Lookup stages
  logic [21:0]              head_line;
  logic [MISSES-1:0]        head_match;
  logic                     head_follows;
  logic                     lookup_valid_q;
  logic [21:0]              lookup_line;
  logic [1:0]               lookup_feature_bank;
  logic [23:0]              lookup_out_row_q;
  logic                     lookup_weight_bank_q;
  logic [MISSES-1:0]        lookup_match;
  logic                     lookup_follows;
  logic                     last_allocate;
  logic [2:0]               last_allocate_id;
  logic                     lookup_hit;
  logic                     lookup_shared;
  logic                     lookup_matched;
  logic [2:0]               lookup_match_id;
  logic                     lookup_allocate;
  logic                     lookup_ready_now;
  logic [2:0]               lookup_wait_id;

  // Window
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_ready;
  logic [ENTRIES-1:0][2:0]  entry_wait;
  logic [ENTRIES-1:0][7:0]  entry_set;
  logic [ENTRIES-1:0][1:0]  entry_feature_bank;
  logic [ENTRIES-1:0]       entry_weight_bank;
  logic [ENTRIES-1:0][23:0] entry_out_row;
  logic [ORDER_BITS-1:0]    entry_older;
  logic [ENTRIES-1:0]       entry_write;
  logic [ENTRIES-1:0]       entry_pickable;
  logic [ENTRIES-1:0]       entry_pick;
  logic [5:0]               occupancy;
  logic [5:0]               occupancy_kept;
  logic [5:0]               occupancy_picked;
  logic                     window_room;

  // Pick
  logic                     pick_room;
  logic                     pick;
  logic                     issue_advance;
  logic [7:0]               picked_set;
  logic [1:0]               picked_feature_bank;
  logic                     picked_weight_bank;
  logic [23:0]              picked_out_row;

  // Skid behind the issue register
  logic                     skid_valid;
  logic [7:0]               skid_set;
  logic [1:0]               skid_feature_bank;
  logic                     skid_weight_bank;
  logic [23:0]              skid_out_row;

  // Fill request
  logic [2:0]               candidate;
  logic [2:0]               candidate_next;
  logic [21:0]              candidate_line;
  logic [7:0]               candidate_set;
  logic [MISSES-1:0]        miss_pending;
  logic [ENTRIES-1:0]       victim_entry;
  logic [MISSES-1:0]        set_filling;
  logic                     victim_used;
  logic                     request;
  logic [MISSES-1:0]        miss_unsent;
  logic                     request_held;
  logic [2:0]               held_id;
  logic [2:0]               unsent_id;

  // Admit a lookup only if the window and the miss registers have room for it
  // and for the pair already in the compare stage
  assign miss_free = ~miss_valid;
  assign miss_room = lookup_valid_q ? |(miss_free & (miss_free - 8'd1)) : |miss_free;
  assign window_room = occupancy < 6'd31 || (occupancy == 6'd31 && !lookup_valid_q);
  assign lookup_ready = !tag_write && window_room && miss_room;
  assign tag_read = lookup_valid && lookup_ready;
  assign tag_read_set = lookup_row[9:2];
  assign head_line = lookup_row[23:2];

  // Compare the head with the miss registers and with the pair ahead of it,
  // whose own miss register is allocated in this cycle
  for (genvar m = 0; m < MISSES; m++) begin : g_head_match
    assign head_match[m] = miss_valid[m] && miss_line[m] == head_line;
  end

  assign head_follows = lookup_valid_q && lookup_line == head_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
      last_allocate <= 1'b0;
    end else begin
      lookup_valid_q <= tag_read;
      last_allocate <= lookup_allocate;
    end
  end

  always_ff @(posedge clk) begin
    lookup_line <= head_line;
    lookup_feature_bank <= lookup_row[1:0];
    lookup_out_row_q <= lookup_out_row;
    lookup_weight_bank_q <= lookup_weight_bank;
    lookup_match <= head_match;
    lookup_follows <= head_follows;
    last_allocate_id <= free_id;
  end

  // Resolve the lookup: hit, wait on a miss register, or allocate one
  assign lookup_hit = line_valid && line_tag == lookup_line[21:8];
  assign lookup_shared = lookup_follows && last_allocate;
  assign lookup_matched = |lookup_match || lookup_shared;

  always_comb begin
    lookup_match_id = last_allocate_id;
    if (!lookup_shared) begin
      lookup_match_id = 3'd0;
      for (int m = 0; m < MISSES; m++) begin
        if (lookup_match[m]) begin
          lookup_match_id = 3'(m);
        end
      end
    end
  end

  assign lookup_allocate = lookup_valid_q && !lookup_hit && !lookup_matched;
  assign lookup_ready_now = lookup_hit || (lookup_matched && install_done && lookup_match_id == install_id);
  assign lookup_wait_id = lookup_matched ? lookup_match_id : free_id;

  always_comb begin
    free_id = 3'd0;
    for (int m = MISSES - 1; m >= 0; m--) begin
      if (miss_free[m]) begin
        free_id = 3'(m);
      end
    end
  end

  // Miss registers
  for (genvar m = 0; m < MISSES; m++) begin : g_miss
    logic        allocate;
    logic        line_clock;
    logic [21:0] line;

    assign allocate = lookup_allocate && free_id == 3'(m);

    always_ff @(posedge clk) begin
      if (reset || (install_done && install_id == 3'(m))) begin
        miss_valid[m] <= 1'b0;
        miss_reserved[m] <= 1'b0;
        miss_sent[m] <= 1'b0;
      end else begin
        if (allocate) begin
          miss_valid[m] <= 1'b1;
        end
        if (request && candidate == 3'(m)) begin
          miss_reserved[m] <= 1'b1;
        end
        if (fill_req_valid && fill_req_ready && fill_req_id == 3'(m)) begin
          miss_sent[m] <= 1'b1;
        end
      end
    end

    scu_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line <= lookup_line;
    end

    assign miss_line[m] = line;
    assign miss_set[m] = line[7:0];
  end

  assign install_set = miss_set[install_id];

  // Request a fill only while nothing can still read the line it replaces:
  // a ready entry or a picked pair in the set, in the issue register or the
  // skid, or a pair in the lookup stages that may hit it. The tag macro is
  // written with the new tag in the cycle after the request, with ingress
  // held for that cycle, so no lookup reads the old tag once the set is
  // reserved.
  assign miss_pending = miss_valid & ~miss_reserved;
  assign candidate_line = miss_line[candidate];
  assign candidate_set = candidate_line[7:0];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_victim
    assign victim_entry[i] = entry_valid[i] && entry_ready[i] && entry_set[i] == candidate_set;
  end

  for (genvar m = 0; m < MISSES; m++) begin : g_set_filling
    assign set_filling[m] = miss_reserved[m] && miss_set[m] == candidate_set;
  end

  assign victim_used = |victim_entry
                    || (issue_valid && issue_set == candidate_set)
                    || (skid_valid && skid_set == candidate_set)
                    || (lookup_valid_q && lookup_line[7:0] == candidate_set && lookup_line != candidate_line)
                    || (tag_read && head_line[7:0] == candidate_set && head_line != candidate_line);

  assign request = miss_pending[candidate] && !victim_used && !(|set_filling);

  // Move on to the next pending miss register after this one
  always_comb begin
    candidate_next = candidate;
    for (int k = MISSES - 1; k >= 1; k--) begin
      if (miss_pending[candidate + 3'(k)]) begin
        candidate_next = candidate + 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 3'd0;
      tag_write <= 1'b0;
    end else begin
      candidate <= candidate_next;
      tag_write <= request;
    end
  end

  always_ff @(posedge clk) begin
    tag_write_set <= candidate_set;
    tag_write_tag <= candidate_line[21:8];
  end

  // Send reserved fills to the AXI master, keeping the choice while it waits
  assign miss_unsent = miss_reserved & ~miss_sent;

  always_comb begin
    unsent_id = 3'd0;
    for (int m = MISSES - 1; m >= 0; m--) begin
      if (miss_unsent[m]) begin
        unsent_id = 3'(m);
      end
    end
  end

  assign fill_req_valid = |miss_unsent;
  assign fill_req_id = request_held ? held_id : unsent_id;
  assign fill_req_line = miss_line[fill_req_id];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
    end else begin
      request_held <= fill_req_valid && !fill_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_id <= fill_req_id;
  end

  // Write the looked-up pair into the lowest free entry
  always_comb begin
    entry_write = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_write = '0;
        entry_write[i] = lookup_valid_q;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [2:0]  wait_id;
    logic [7:0]  set;
    logic [1:0]  feature_bank;
    logic        weight_bank;
    logic [23:0] out_row;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (pick && entry_pick[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // Wake the entries that wait on a completed fill
    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_ready[i] <= lookup_ready_now;
      end else if (install_done && entry_wait[i] == install_id) begin
        entry_ready[i] <= 1'b1;
      end
    end

    scu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      wait_id <= lookup_wait_id;
      set <= lookup_line[7:0];
      feature_bank <= lookup_feature_bank;
      weight_bank <= lookup_weight_bank_q;
      out_row <= lookup_out_row_q;
    end

    assign entry_wait[i] = wait_id;
    assign entry_set[i] = set;
    assign entry_feature_bank[i] = feature_bank;
    assign entry_weight_bank[i] = weight_bank;
    assign entry_out_row[i] = out_row;
  end

  // Count the entries, with the late pick only selecting the sum
  assign occupancy_kept = occupancy + {5'd0, lookup_valid_q};
  assign occupancy_picked = occupancy_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= pick ? occupancy_picked : occupancy_kept;
    end
  end

  // Record that every entry in the window is older than the one written
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_order_column
      always_ff @(posedge clk) begin
        if (entry_write[j]) begin
          entry_older[order_index(i, j)] <= 1'b1;
        end else if (entry_write[i]) begin
          entry_older[order_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Pick the oldest ready entry
  assign entry_pickable = entry_valid & entry_ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    logic [ENTRIES-1:0] ahead;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_ahead
      if (j < i) begin : g_lower
        assign ahead[j] = entry_pickable[j] && entry_older[order_index(j, i)];
      end else if (j > i) begin : g_upper
        assign ahead[j] = entry_pickable[j] && !entry_older[order_index(i, j)];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign entry_pick[i] = entry_pickable[i] && !(|ahead);
  end

  always_comb begin
    picked_set = '0;
    picked_feature_bank = '0;
    picked_weight_bank = 1'b0;
    picked_out_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_set = picked_set | ({8{entry_pick[i]}} & entry_set[i]);
      picked_feature_bank = picked_feature_bank | ({2{entry_pick[i]}} & entry_feature_bank[i]);
      picked_weight_bank = picked_weight_bank | (entry_pick[i] & entry_weight_bank[i]);
      picked_out_row = picked_out_row | ({24{entry_pick[i]}} & entry_out_row[i]);
    end
  end

  // Pick while the skid is empty. The output tag answer (issue_hold) comes
  // late in the cycle, so it only enables the issue register, and a pair
  // picked behind a held one waits in the skid. At four columns a pair takes
  // two cycles, so the issue register must have emptied before the next pick
  // and the skid stays empty.
  if (PHASES == 1) begin : g_every_cycle
    assign pick_room = !skid_valid;
  end else begin : g_every_other_cycle
    assign pick_room = !issue_valid;
  end

  // Give up the pick while a fill waits for its bank cycle
  assign pick = |entry_pickable && pick_room && !install_pending;
  assign issue_advance = !issue_valid || !issue_hold;

  // Load the issue register from the skid first, then from the pick
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (issue_advance) begin
        issue_valid <= skid_valid || pick;
      end
      skid_valid <= issue_hold && (skid_valid || pick);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      issue_set <= skid_valid ? skid_set : picked_set;
      issue_feature_bank <= skid_valid ? skid_feature_bank : picked_feature_bank;
      issue_weight_bank <= skid_valid ? skid_weight_bank : picked_weight_bank;
      issue_out_row <= skid_valid ? skid_out_row : picked_out_row;
    end
  end

  // Copy the picked fields while the skid is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_set <= picked_set;
      skid_feature_bank <= picked_feature_bank;
      skid_weight_bank <= picked_weight_bank;
      skid_out_row <= picked_out_row;
    end
  end

  assign sched_idle = !lookup_valid_q && occupancy == 6'd0 && !issue_valid && !skid_valid
                   && miss_valid == '0 && !tag_write;

endmodule
