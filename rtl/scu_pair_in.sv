// Pair stream ingress

module scu_pair_in (
  input  logic        clk,
  input  logic        reset,

  input  logic        pair_valid,
  output logic        pair_ready,
  // Bits 61:48 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pair_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        layer_start,
  input  logic [7:0]  offset_count,
  output logic        ingress_done,

  input  logic [1:0]  bank_open,
  output logic        offset_close,
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [23:0] lookup_row,
  output logic [23:0] lookup_out_row,
  output logic        lookup_weight_bank,

  output logic        ingress_idle
);

  logic        ready;
  logic        accept;
  logic        word_last;
  logic        final_offset;
  logic        active;
  logic        active_next;
  logic [7:0]  offsets_left;
  logic        offset_parity;

  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        head_valid;
  logic        head_pop;
  logic        head_permit;
  logic        head_no_work;
  logic        head_last;
  logic        spare_valid;
  logic [23:0] spare_row;
  logic [23:0] spare_out_row;
  logic        spare_no_work;
  logic        spare_last;
  logic        spare_bank;

  assign accept = pair_valid && pair_ready;
  assign word_last = pair_data[63];
  assign final_offset = offsets_left == 8'd1;

  // Count the offsets still to come
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      offsets_left <= 8'd0;
      offset_parity <= 1'b0;
      ingress_done <= 1'b0;
    end else if (layer_start) begin
      active <= offset_count != 8'd0;
      offsets_left <= offset_count;
      offset_parity <= 1'b0;
      ingress_done <= offset_count == 8'd0;
    end else if (accept && word_last) begin
      active <= !final_offset;
      offsets_left <= offsets_left - 8'd1;
      offset_parity <= !offset_parity;
      ingress_done <= final_offset;
    end
  end

  assign active_next = layer_start ? offset_count != 8'd0 : active && !(accept && word_last && final_offset);

  // Let the head go once its weight bank is loaded
  assign head_permit = bank_open[lookup_weight_bank];
  assign lookup_valid = head_valid && head_permit && !head_no_work;
  assign head_pop = head_valid && (head_no_work ? !head_last || head_permit : head_permit && lookup_ready);
  assign offset_close = head_pop && head_last;

  // Track the skid buffer fill
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 2'd0;
      ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ready <= active_next && occupancy_next != 2'd2;
    end
  end

  // Drop pair_ready on the edge that raises the core reset, not one later,
  // so that no word is taken while the logic behind the port is in reset
  assign pair_ready = ready && !reset;

  assign head_valid = occupancy != 2'd0;
  assign spare_valid = occupancy == 2'd2;
  assign ingress_idle = !head_valid;

  // Hold the second word
  always_ff @(posedge clk) begin
    if (accept) begin
      spare_row <= pair_data[23:0];
      spare_out_row <= pair_data[47:24];
      spare_no_work <= pair_data[62];
      spare_last <= pair_data[63];
      spare_bank <= offset_parity;
    end
  end

  // Refill the head from the second word or the port
  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      if (spare_valid) begin
        lookup_row <= spare_row;
        lookup_out_row <= spare_out_row;
        head_no_work <= spare_no_work;
        head_last <= spare_last;
        lookup_weight_bank <= spare_bank;
      end else begin
        lookup_row <= pair_data[23:0];
        lookup_out_row <= pair_data[47:24];
        head_no_work <= pair_data[62];
        head_last <= pair_data[63];
        lookup_weight_bank <= offset_parity;
      end
    end
  end

endmodule
