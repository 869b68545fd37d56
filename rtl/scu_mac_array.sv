// MAC array

module scu_mac_array #(
  parameter int COLUMNS = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            row_valid,
  input  logic [63:0]     row_data,
  input  logic            row_bank,
  input  logic [511:0]    weights0,
  input  logic [511:0]    weights1,
  output logic            mult_done,
  output logic            mult_done_bank,
  output logic            sum_valid,
  output logic [8*19-1:0] sums
);

  localparam int PHASES = 8 / COLUMNS;
  localparam int BANDS = COLUMNS / 2;

  logic        stage7_valid;
  logic        stage7_phase;
  logic        stage7_bank;
  logic        stage8_valid;
  logic        stage8_phase;
  logic        stage8_bank;
  logic        stage9_valid;
  logic        stage9_phase;
  logic        stage9_bank;
  logic        result_last;
  logic [COLUMNS-1:0][18:0] column_sum;

  // Track the pair through the multipliers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      result_last <= 1'b0;
    end else begin
      stage7_valid <= row_valid || (stage7_valid && stage7_phase != 1'(PHASES - 1));
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      result_last <= stage9_valid && stage9_phase == 1'(PHASES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      stage7_bank <= row_bank;
    end
    stage8_phase <= stage7_phase;
    stage8_bank <= stage7_bank;
    stage9_phase <= stage8_phase;
    stage9_bank <= stage8_bank;
  end

  // Step through the channel halves at four columns
  if (PHASES == 1) begin : g_one_phase
    assign stage7_phase = 1'b0;
  end else begin : g_two_phases
    always_ff @(posedge clk) begin
      stage7_phase <= !row_valid;
    end
  end

  assign mult_done = stage9_valid && stage9_phase == 1'(PHASES - 1);
  assign mult_done_bank = stage9_bank;
  assign sum_valid = result_last;

  // Bands of two columns, each with its own copy of the row
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic        band_clock;
    logic [63:0] band_row;
    logic [31:0] booth_negative;
    logic [31:0] booth_one;
    logic [31:0] booth_two;

    scu_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_valid),
      .scan_en (scan_en),
      .gclk    (band_clock)
    );

    // keep: the four copies are deliberate (one beside each band), so no tool may merge them
    (* keep *) always_ff @(posedge band_clock) begin
      band_row <= row_data;
    end

    // Recode each input byte into four radix-4 digits
    for (genvar i = 0; i < 8; i++) begin : g_byte
      logic [8:0] window;

      assign window = {band_row[8*i +: 8], 1'b0};

      for (genvar j = 0; j < 4; j++) begin : g_digit
        logic high;
        logic middle;
        logic low;

        assign high = window[2*j+2];
        assign middle = window[2*j+1];
        assign low = window[2*j];
        assign booth_negative[4*i+j] = high;
        assign booth_one[4*i+j] = middle ^ low;
        assign booth_two[4*i+j] = (high && !middle && !low) || (!high && middle && low);
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_column
      localparam int C = 2 * b + k;
      logic [63:0] weight;

      // Select the weights of this column's channel
      if (PHASES == 1) begin : g_weight
        assign weight = stage7_bank ? weights1[64*C +: 64] : weights0[64*C +: 64];
      end else begin : g_weight
        logic [63:0] first;
        logic [63:0] second;

        assign first = stage7_bank ? weights1[64*C +: 64] : weights0[64*C +: 64];
        assign second = stage7_bank ? weights1[64*(C+4) +: 64] : weights0[64*(C+4) +: 64];
        assign weight = stage7_phase ? second : first;
      end

      scu_mac_column u_column (
        .clk            (clk),
        .booth_negative (booth_negative),
        .booth_one      (booth_one),
        .booth_two      (booth_two),
        .weight         (weight),
        .sum            (column_sum[C])
      );
    end
  end

  // Present all eight channel sums together
  if (PHASES == 1) begin : g_sums_direct
    for (genvar c = 0; c < 8; c++) begin : g_channel
      assign sums[19*c +: 19] = column_sum[c];
    end
  end else begin : g_sums_held
    logic             result_first;
    logic             low_clock;
    logic [3:0][18:0] low_sum;

    always_ff @(posedge clk) begin
      if (reset) begin
        result_first <= 1'b0;
      end else begin
        result_first <= stage9_valid && stage9_phase == 1'b0;
      end
    end

    // Hold the first half while the second half is summed
    scu_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (result_first),
      .scan_en (scan_en),
      .gclk    (low_clock)
    );

    always_ff @(posedge low_clock) begin
      low_sum <= column_sum[3:0];
    end

    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign sums[19*c +: 19] = low_sum[c];
      assign sums[19*(c+4) +: 19] = column_sum[c];
    end
  end

endmodule
