// MAC column

module scu_mac_column (
  input  logic        clk,
  input  logic [31:0] booth_negative,
  input  logic [31:0] booth_one,
  input  logic [31:0] booth_two,
  input  logic [63:0] weight,
  output logic [18:0] sum
);

  logic [7:0][15:0] partial_sum;
  logic [7:0][15:0] partial_carry;
  logic [7:0][15:0] partial_sum_q;
  logic [7:0][15:0] partial_carry_q;
  logic [7:0][15:0] product_q;
  logic [7:0][18:0] extended;
  logic [18:0]      total;

  // Partial products in carry-save form. Each product is exact in 16 bits,
  // so the compressors drop the carry out of bit 15.
  for (genvar i = 0; i < 8; i++) begin : g_product
    logic [7:0]       operand;
    logic [3:0]       negative;
    logic [3:0][15:0] term;
    logic [15:0]      correction;
    logic [15:0]      first_sum;
    logic [15:0]      first_carry;
    logic [15:0]      second_sum;
    logic [15:0]      second_carry;

    assign operand = weight[8*i +: 8];
    assign negative = booth_negative[4*i +: 4];

    // Select the multiple of the weight for each digit
    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [9:0] multiple;
      logic [9:0] signed_multiple;

      assign multiple = booth_two[4*i+j] ? {operand[7], operand, 1'b0}
                      : booth_one[4*i+j] ? {{2{operand[7]}}, operand}
                      : 10'd0;
      assign signed_multiple = multiple ^ {10{negative[j]}};
      assign term[j] = 16'({{6{signed_multiple[9]}}, signed_multiple} << (2 * j));
    end

    // Add one for each negated digit
    assign correction = {9'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    // Compress five terms to two
    assign first_sum = term[0] ^ term[1] ^ term[2];
    assign first_carry = {(term[0][14:0] & term[1][14:0]) | (term[0][14:0] & term[2][14:0]) | (term[1][14:0] & term[2][14:0]), 1'b0};
    assign second_sum = term[3] ^ correction ^ first_sum;
    assign second_carry = {(term[3][14:0] & correction[14:0]) | (term[3][14:0] & first_sum[14:0]) | (correction[14:0] & first_sum[14:0]), 1'b0};
    assign partial_sum[i] = first_carry ^ second_carry ^ second_sum;
    assign partial_carry[i] = {(first_carry[14:0] & second_carry[14:0]) | (first_carry[14:0] & second_sum[14:0]) | (second_carry[14:0] & second_sum[14:0]), 1'b0};

    assign extended[i] = {{3{product_q[i][15]}}, product_q[i]};
  end

  // Register the partial products
  always_ff @(posedge clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  // Resolve the 16-bit products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      product_q[i] <= partial_sum_q[i] + partial_carry_q[i];
    end
  end

  // Add the eight products
  assign total = extended[0] + extended[1] + extended[2] + extended[3]
               + extended[4] + extended[5] + extended[6] + extended[7];

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
