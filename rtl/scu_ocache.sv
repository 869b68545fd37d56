// Output cache

module scu_ocache #(
  parameter int COLUMNS = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            invalidate,

  input  logic            issue_valid,
  input  logic [23:0]     issue_out_row,
  output logic            issue_hold,
  output logic            hold_known,

  input  logic            sum_valid,
  input  logic [8*19-1:0] sums,

  output logic            wb_valid,
  input  logic            wb_ready,
  output logic [23:0]     wb_row,
  output logic [255:0]    wb_data,
  input  logic            wb_idle,

  output logic            refill_valid,
  input  logic            refill_ready,
  output logic [23:0]     refill_row,
  input  logic            refill_data_valid,
  input  logic [255:0]    refill_data,

  input  logic            flush_start,
  output logic            flush_done,
  output logic            ocache_idle
);

  // Cycles from the output tag stage to the accumulate stage
  localparam int LATENCY = 5 + 8 / COLUMNS;

  // Tags, valid and dirty bits
  logic [127:0][16:0] tag_q;
  logic [127:0]       valid_q;
  logic [127:0]       dirty_q;

  // Lookup
  logic [7:0]   issue_low;
  logic [15:0]  issue_high;
  logic [7:0]   scan_low;
  logic [15:0]  scan_high;
  logic [16:0]  lookup_tag;
  logic         lookup_valid;
  logic         lookup_dirty;
  logic         hit;
  logic         issue_go;

  // Pairs between the output tag stage and their write
  logic [LATENCY:1]       stage_valid;
  logic [LATENCY:1][6:0]  stage_index;
  logic                   pipe_busy;

  // Miss
  logic         miss_start;
  logic         miss_active;
  logic [23:0]  miss_row;
  logic         victim_dirty;
  logic         refill_full;
  logic         refill_clock;
  logic [255:0] refill_q;
  logic         install;

  // Write-back
  logic         wb_start;
  logic [6:0]   wb_start_index;
  logic [6:0]   wb_index;
  logic [16:0]  wb_tag;

  // Flush
  logic         flushing;
  logic         scanning;
  logic [6:0]   scan_index;
  logic         scan_step;
  logic         flush_clear;

  // Accumulate
  logic         read_enable;
  logic [6:0]   read_index;
  logic [255:0] read_data;
  logic         bypass_select;
  logic [255:0] bypass_q;
  logic [255:0] operand;
  logic [255:0] result;
  logic         write_enable;
  logic [6:0]   write_index;

  // Look up the issued pair, or the scanned row during a flush. Decode both
  // indexes and OR the selected entries instead of multiplexing the index,
  // because issue_hold enables the scheduler's issue register in the same
  // cycle.
  assign issue_low = (8'd1 << issue_out_row[2:0]) & {8{!flushing}};
  assign issue_high = 16'd1 << issue_out_row[6:3];
  assign scan_low = (8'd1 << scan_index[2:0]) & {8{flushing}};
  assign scan_high = 16'd1 << scan_index[6:3];

  always_comb begin
    lookup_tag = '0;
    lookup_valid = 1'b0;
    lookup_dirty = 1'b0;
    for (int i = 0; i < 128; i++) begin
      if ((issue_low[i % 8] && issue_high[i / 8]) || (scan_low[i % 8] && scan_high[i / 8])) begin
        lookup_tag = lookup_tag | tag_q[i];
        lookup_valid = lookup_valid | valid_q[i];
        lookup_dirty = lookup_dirty | dirty_q[i];
      end
    end
  end

  assign hit = lookup_valid && lookup_tag == issue_out_row[23:7];

  assign issue_hold = issue_valid && !hit;
  assign issue_go = issue_valid && hit;

  // Register a hold that lasts into the next cycle. Only the refill write
  // turns a miss into a hit, so the pair leaves in the cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_known <= 1'b0;
    end else begin
      hold_known <= issue_hold && !install;
    end
  end

  // Track pairs to their write
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], issue_go};
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[LATENCY-1:1], issue_out_row[6:0]};
  end

  assign pipe_busy = |stage_valid;

  // Start a miss with the pair held at the output tag stage
  assign miss_start = issue_valid && !hit && !miss_active;

  always_ff @(posedge clk) begin
    if (miss_start) begin
      miss_row <= issue_out_row;
    end
  end

  // Request the refill at once, because its data waits in its own register
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else if (miss_start) begin
      refill_valid <= 1'b1;
    end else if (refill_ready) begin
      refill_valid <= 1'b0;
    end
  end

  assign refill_row = miss_row;

  // Capture the refill beat
  scu_clock_gate u_refill_gate (
    .clk     (clk),
    .enable  (refill_data_valid),
    .scan_en (scan_en),
    .gclk    (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    refill_q <= refill_data;
  end

  // Install once the earlier pairs have written and the victim has left
  assign install = miss_active && refill_full && !pipe_busy && !victim_dirty && !wb_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_active <= 1'b0;
      victim_dirty <= 1'b0;
      refill_full <= 1'b0;
    end else begin
      if (miss_start) begin
        miss_active <= 1'b1;
      end else if (install) begin
        miss_active <= 1'b0;
      end

      if (miss_start) begin
        victim_dirty <= lookup_valid && lookup_dirty;
      end else if (wb_start) begin
        victim_dirty <= 1'b0;
      end

      if (refill_data_valid) begin
        refill_full <= 1'b1;
      end else if (install) begin
        refill_full <= 1'b0;
      end
    end
  end

  // Write the tag of the refilled row
  for (genvar i = 0; i < 128; i++) begin : g_tag
    logic        tag_clock;
    logic [16:0] tag;

    scu_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (install && miss_row[6:0] == 7'(i)),
      .scan_en (scan_en),
      .gclk    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= miss_row[23:7];
    end

    assign tag_q[i] = tag;
  end

  // Update the valid and dirty bits
  always_ff @(posedge clk) begin
    if (reset || invalidate || flush_clear) begin
      valid_q <= '0;
      dirty_q <= '0;
    end else begin
      if (install) begin
        valid_q[miss_row[6:0]] <= 1'b1;
        dirty_q[miss_row[6:0]] <= 1'b0;
      end
      if (issue_go) begin
        dirty_q[issue_out_row[6:0]] <= 1'b1;
      end
    end
  end

  // Start a write-back of the victim once the pipeline has drained, or of
  // each dirty row in turn during a flush
  assign scan_step = scanning && (!lookup_dirty || !wb_valid || wb_ready);
  assign wb_start = (miss_active && victim_dirty && !pipe_busy && !wb_valid)
                 || (scan_step && lookup_dirty);
  assign wb_start_index = flushing ? scan_index : miss_row[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else if (wb_start) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_index <= wb_start_index;
    end
  end

  // Take the victim tag as the miss starts, so that the write-back does not
  // rely on the issue register holding its row
  always_ff @(posedge clk) begin
    if (miss_start || (scan_step && lookup_dirty)) begin
      wb_tag <= lookup_tag;
    end
  end

  // Keep reading the row while the write-back waits, so that wb_data stays
  // valid without a register of its own
  assign wb_row = {wb_tag, wb_index};
  assign wb_data = read_data;

  // Scan every row on a flush, then wait for the last write response
  always_ff @(posedge clk) begin
    if (reset) begin
      flushing <= 1'b0;
      scanning <= 1'b0;
      scan_index <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_clear;
      if (flush_start) begin
        flushing <= 1'b1;
        scanning <= 1'b1;
        scan_index <= '0;
      end else if (flush_clear) begin
        flushing <= 1'b0;
      end else if (scan_step) begin
        scan_index <= scan_index + 7'd1;
        if (scan_index == 7'd127) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  assign flush_clear = flushing && !scanning && !wb_valid && wb_idle;

  assign ocache_idle = !pipe_busy && !miss_active && !flushing && !wb_valid;

  // Read for the accumulate stage or for a write-back
  assign read_enable = stage_valid[LATENCY-1] || wb_start || wb_valid;
  assign read_index = wb_start ? wb_start_index
                    : wb_valid ? wb_index
                    : stage_index[LATENCY-1];

  // Bypass the macros when the row was written on the edge that read it
  always_ff @(posedge clk) begin
    bypass_select <= stage_valid[LATENCY-1] && stage_valid[LATENCY]
                  && stage_index[LATENCY-1] == stage_index[LATENCY];
  end

  // Select the bypass or the macro data. The refill enters through the
  // addend, so that the macro data passes one gate on its way to the adder.
  assign operand = bypass_select ? bypass_q : read_data & {256{!install}};

  // Add the column sums with wraparound, or pass the refill through
  for (genvar o = 0; o < 8; o++) begin : g_channel
    logic [31:0] addend;

    assign addend = sum_valid ? {{13{sums[19*o+18]}}, sums[19*o +: 19]}
                  : install ? refill_q[32*o +: 32]
                  : 32'd0;
    assign result[32*o +: 32] = operand[32*o +: 32] + addend;
  end

  always_ff @(posedge clk) begin
    bypass_q <= result;
  end

  assign write_enable = stage_valid[LATENCY] || install;
  assign write_index = install ? miss_row[6:0] : stage_index[LATENCY];

  // Output rows, two channels in each macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    scu_rf_128x64 u_rows (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_index),
      .rdata (read_data[64*m +: 64]),
      .wen   (write_enable),
      .waddr (write_index),
      .wdata (result[64*m +: 64])
    );
  end

endmodule
