// Feature cache

module scu_fcache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         invalidate,

  input  logic         tag_read,
  input  logic [7:0]   tag_read_set,
  output logic         line_valid,
  output logic [13:0]  line_tag,
  input  logic         tag_write,
  input  logic [7:0]   tag_write_set,
  input  logic [13:0]  tag_write_tag,

  input  logic         issue_valid,
  input  logic         issue_hold,
  input  logic         hold_known,
  input  logic [7:0]   issue_set,
  input  logic [1:0]   issue_feature_bank,
  input  logic         issue_weight_bank,

  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [2:0]   fill_data_id,
  input  logic [255:0] fill_data,
  output logic         install_pending,
  output logic         install_done,
  output logic [2:0]   install_id,
  input  logic [7:0]   install_set,

  output logic         row_valid,
  output logic [63:0]  row_data,
  output logic         row_bank,

  output logic         fcache_idle
);

  logic [255:0]     line_present;
  logic [255:0]     install_line;
  logic             bank_read;
  logic             install_write;
  logic [7:0]       bank_address;
  logic [3:0][63:0] bank_data;
  logic             read_valid;
  logic [1:0]       read_feature_bank;
  logic             read_weight_bank;
  logic             install_clock;
  logic             row_clock;

  // Tag macro: read for a lookup, written when a fill is requested
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      tag_word;
  /* verilator lint_on UNUSEDSIGNAL */

  scu_sram_256x32 u_tags (
    .clk   (clk),
    .ce    (tag_read || tag_write),
    .we    (tag_write),
    .addr  (tag_write ? tag_write_set : tag_read_set),
    .wdata ({18'd0, tag_write_tag}),
    .rdata (tag_word)
  );

  assign line_tag = tag_word[13:0];

  // Keep one valid bit per set in flops
  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      line_present <= '0;
    end else begin
      if (tag_write) begin
        line_present[tag_write_set] <= 1'b0;
      end
      if (install_done) begin
        line_present[install_set] <= 1'b1;
      end
    end
  end

  // Read the valid bit, passing on a line that completes now
  always_ff @(posedge clk) begin
    line_valid <= line_present[tag_read_set] || (install_done && install_set == tag_read_set);
  end

  // Hold one fill beat until a bank cycle is free
  assign fill_data_ready = !install_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_pending <= 1'b0;
      install_done <= 1'b0;
    end else begin
      install_pending <= install_pending ? !install_write : fill_data_valid;
      install_done <= install_write;
    end
  end

  scu_clock_gate u_install_gate (
    .clk     (clk),
    .enable  (fill_data_valid && !install_pending),
    .scan_en (scan_en),
    .gclk    (install_clock)
  );

  always_ff @(posedge install_clock) begin
    install_line <= fill_data;
    install_id <= fill_data_id;
  end

  // Share the bank port between the issue register and the install. The
  // macro pins see only flops, because issue_hold settles too late for them.
  // A pair in its first held cycle therefore reads its bank for nothing, and
  // the install waits until the hold is known from the previous cycle.
  assign install_write = install_pending && (!issue_valid || hold_known);
  assign bank_read = issue_valid && !hold_known;
  assign bank_address = install_write ? install_set : issue_set;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    scu_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (install_write || bank_read && issue_feature_bank == 2'(b)),
      .we    (install_write),
      .addr  (bank_address),
      .wdata (install_line[64*b +: 64]),
      .rdata (bank_data[b])
    );
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid && !issue_hold;
      row_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_feature_bank <= issue_feature_bank;
    read_weight_bank <= issue_weight_bank;
    row_bank <= read_weight_bank;
  end

  scu_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= bank_data[read_feature_bank];
  end

  assign fcache_idle = !install_pending && !install_done && !read_valid && !row_valid;

endmodule
