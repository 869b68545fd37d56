// Weight banks

module scu_weights (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         layer_start,
  input  logic [7:0]   offset_count,

  input  logic         pair_sent,
  input  logic         offset_close,
  input  logic         pair_bank,
  input  logic         mult_done,
  input  logic         mult_done_bank,
  output logic [1:0]   bank_open,

  output logic         wgt_req_valid,
  input  logic         wgt_req_ready,
  output logic [7:0]   wgt_req_offset,
  input  logic         wgt_data_valid,
  input  logic         wgt_data_beat,
  input  logic [255:0] wgt_data,

  output logic [511:0] weights0,
  output logic [511:0] weights1,

  output logic         weights_idle
);

  logic [1:0]       loaded;
  logic [1:0]       closed;
  logic [1:0]       wanted;
  logic [1:0][7:0]  bank_offset;
  logic [1:0][5:0]  in_flight;
  logic [1:0][5:0]  in_flight_next;

  logic             request_held;
  logic             request_bank;
  logic             select_bank;
  logic             fetching;
  logic             fetch_bank;

  // Track each bank's offset and the pairs that still use it
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       sent;
    logic       done;
    logic       drained;
    logic       more;
    logic [8:0] after_next;

    assign sent = pair_sent && pair_bank == 1'(b);
    assign done = mult_done && mult_done_bank == 1'(b);
    assign in_flight_next[b] = in_flight[b] + {5'd0, sent} - {5'd0, done};

    // Refetch for the offset two ahead once this one is closed and drained,
    // or retire the bank. OFFSET_COUNT may be rewritten once the layer is
    // done, so the decision is taken once, at the drain.
    assign after_next = {1'b0, bank_offset[b]} + 9'd2;
    assign drained = closed[b] && in_flight_next[b] == 6'd0;
    assign more = after_next < {1'b0, offset_count};

    always_ff @(posedge clk) begin
      if (reset) begin
        in_flight[b] <= 6'd0;
      end else begin
        in_flight[b] <= in_flight_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        loaded[b] <= 1'b0;
        closed[b] <= 1'b0;
        wanted[b] <= 1'b0;
        bank_offset[b] <= 8'd0;
      end else if (layer_start) begin
        loaded[b] <= 1'b0;
        closed[b] <= 1'b0;
        wanted[b] <= offset_count > 8'(b);
        bank_offset[b] <= 8'(b);
      end else if (drained) begin
        loaded[b] <= 1'b0;
        closed[b] <= 1'b0;
        wanted[b] <= more;
        if (more) begin
          bank_offset[b] <= after_next[7:0];
        end
      end else begin
        if (wgt_data_valid && wgt_data_beat && fetch_bank == 1'(b)) begin
          loaded[b] <= 1'b1;
        end
        if (offset_close && pair_bank == 1'(b)) begin
          closed[b] <= 1'b1;
        end
        if (wgt_req_valid && wgt_req_ready && request_bank == 1'(b)) begin
          wanted[b] <= 1'b0;
        end
      end
    end
  end

  assign bank_open = loaded & ~closed;

  // Fetch the lower offset first and keep the choice while AR waits
  assign select_bank = wanted[1] && (!wanted[0] || bank_offset[1] < bank_offset[0]);
  assign request_bank = request_held ? fetch_bank : select_bank;
  assign wgt_req_valid = !fetching && (wanted[0] || wanted[1]);
  assign wgt_req_offset = bank_offset[request_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
      fetching <= 1'b0;
    end else begin
      request_held <= wgt_req_valid && !wgt_req_ready;
      if (wgt_req_valid && wgt_req_ready) begin
        fetching <= 1'b1;
      end else if (wgt_data_valid && wgt_data_beat) begin
        fetching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wgt_req_valid) begin
      fetch_bank <= request_bank;
    end
  end

  assign weights_idle = !fetching && wanted == 2'b00 && in_flight[0] == 6'd0 && in_flight[1] == 6'd0;

  // Load each half bank through its own clock gate
  for (genvar b = 0; b < 2; b++) begin : g_store
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clock;
      logic [255:0] half;

      scu_clock_gate u_gate (
        .clk     (clk),
        .enable  (wgt_data_valid && wgt_data_beat == 1'(h) && fetch_bank == 1'(b)),
        .scan_en (scan_en),
        .gclk    (half_clock)
      );

      always_ff @(posedge half_clock) begin
        half <= wgt_data;
      end

      if (b == 0) begin : g_first
        assign weights0[256*h +: 256] = half;
      end else begin : g_second
        assign weights1[256*h +: 256] = half;
      end
    end
  end

endmodule
