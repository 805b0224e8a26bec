// Divides the weighted depth sum by the weight sum and adds the result to the base depth.
// The weight sum is normalized by its leading one, and a 64-entry seed table and one Newton step
// give a 16-bit reciprocal. The numerator times the reciprocal is rounded to nearest with ties
// away from zero, added to the base, and the depth saturates to 0 .. 2^20-1. Six register
// stages, one result per cycle.
module dce_normalizer (
  input  logic               clk,
  input  logic        [13:0] weight_sum,
  input  logic signed [34:0] numerator,
  input  logic        [19:0] base,
  output logic        [19:0] depth
);

  // seed(i) = (2^24 + d) div 2d with d = 129 + 2i
  function automatic logic [64*16-1:0] seed_table();
    logic [64*16-1:0] table_bits;
    int unsigned divisor;
    for (int i = 0; i < 64; i++) begin
      divisor = 129 + 2 * i;
      table_bits[16*i +: 16] = 16'(((32'd1 << 24) + divisor) / (2 * divisor));
    end
    return table_bits;
  endfunction

  localparam logic [64*16-1:0] SEEDS = seed_table();

  // stage 1: normalize and look up the seed
  logic [3:0]  exponent;
  logic [15:0] mantissa;
  logic [5:0]  seed_index;

  always_comb begin
    exponent = '0;
    for (int i = 1; i < 14; i++)
      if (weight_sum[i]) exponent = 4'(i);
    mantissa = 16'({2'b00, weight_sum} << (4'd15 - exponent));
    seed_index = mantissa[14:9];
  end

  logic [3:0]         exponent_1;
  logic [12:0]        fraction_1;
  logic [15:0]        seed_1;
  logic signed [34:0] numerator_1;
  logic [19:0]        base_1;

  always_ff @(posedge clk) begin
    exponent_1  <= exponent;
    fraction_1  <= mantissa[14:2];
    seed_1      <= SEEDS[16*seed_index +: 16];
    numerator_1 <= numerator;
    base_1      <= base;
  end

  // stage 2: mantissa times seed
  // (2^32 - t) >> 15 equals ~t[31:15] plus one when t[14:0] is zero, because t < 2^32.
  logic [31:0] estimate;
  assign estimate = {1'b1, fraction_1, 2'b00} * seed_1;

  logic [3:0]         exponent_2;
  logic [16:0]        error_2;
  logic               error_carry_2;
  logic [15:0]        seed_2;
  logic signed [34:0] numerator_2;
  logic [19:0]        base_2;

  always_ff @(posedge clk) begin
    exponent_2    <= exponent_1;
    error_2       <= ~estimate[31:15];
    error_carry_2 <= estimate[14:0] == '0;
    seed_2        <= seed_1;
    numerator_2   <= numerator_1;
    base_2        <= base_1;
  end

  // stage 3: Newton step
  // The refined reciprocal never exceeds 65532, so 16 bits hold it. Two copies split its fanout
  // over the two halves of the final product.
  logic [32:0] refined;
  assign refined = seed_2 * error_2 + (error_carry_2 ? 33'(seed_2) : 33'd0);

  logic [3:0]         exponent_3;
  logic [15:0]        reciprocal_low_3;
  logic [15:0]        reciprocal_high_3;
  logic signed [34:0] numerator_3;
  logic               negative_3;
  logic [19:0]        base_3;

  always_ff @(posedge clk) begin
    exponent_3        <= exponent_2;
    reciprocal_low_3  <= refined[31:16];
    reciprocal_high_3 <= refined[31:16];
    numerator_3       <= numerator_2;
    negative_3        <= numerator_2[34];
    base_3            <= base_2;
  end

  // stage 4: partial products of N * r1
  // Only bits 15 and up of the product are summed. Below them the low partial product stands
  // alone, so they carry nothing, and only whether they are all zero matters for rounding.
  logic [32:0]        partial_low;
  logic signed [33:0] partial_high;
  assign partial_low  = numerator_3[16:0] * reciprocal_low_3;
  assign partial_high = $signed(numerator_3[34:17]) * $signed({1'b0, reciprocal_high_3});

  logic [3:0]         exponent_4;
  logic [17:0]        partial_low_4;
  logic signed [33:0] partial_high_4;
  logic               round_down_4;
  logic [19:0]        base_4;

  always_ff @(posedge clk) begin
    exponent_4     <= exponent_3;
    partial_low_4  <= partial_low[32:15];
    partial_high_4 <= partial_high;
    round_down_4   <= negative_3 && partial_low[14:0] == '0;
    base_4         <= base_3;
  end

  // stage 5: round and shift
  // q = (N * r1 + 2^(15+e) - [N < 0]) >>> (16+e) rounds the magnitude half away from zero.
  // The minus one reaches bit 15 only when the product's bits below it are zero.
  logic [13:0]        half;
  logic signed [37:0] rounded;
  logic signed [37:0] shifted;

  always_comb begin
    half = 14'd1 << exponent_4;
    if (round_down_4)
      half = half - 14'd1;
    rounded = 38'(partial_high_4) * 38'sd4 + $signed(38'(partial_low_4)) + $signed(38'(half));
    shifted = rounded >>> (exponent_4 + 5'd1);
  end

  logic signed [20:0] quotient_5;
  logic [19:0]        base_5;

  always_ff @(posedge clk) begin
    quotient_5 <= shifted[20:0];
    base_5     <= base_4;
  end

  // stage 6: add to base and saturate
  logic signed [21:0] total;
  assign total = $signed({2'b00, base_5}) + 22'(quotient_5);

  always_ff @(posedge clk) begin
    if (total[21])
      depth <= '0;
    else if (total[20])
      depth <= '1;
    else
      depth <= total[19:0];
  end

endmodule
