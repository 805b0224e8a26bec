// Divides the weighted depth sum by the weight sum and adds the result to the base depth, in
// six register stages. The weight sum arrives normalized by its leading one, and a 64-entry seed
// table and one Newton step give a 16-bit reciprocal. The numerator times the reciprocal is
// rounded to nearest with ties away from zero, added to the base, and saturated to 20 bits.
module dce_normalizer (
  input  logic               clk,
  input  logic        [3:0]  exponent,
  input  logic        [12:0] fraction,
  input  logic [7:0][5:0]    seed_index,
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

  // stage 1: seed lookup
  // The seed index (fraction bits 12:7) comes in eight copies, each reading an eighth of the
  // table bits. Operands are split into sub-products of at most 7 by 8 bits, and each operand
  // part has one register copy per sub-product that it enters.
  logic [1:0][15:0] seed;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 16; i++)
        seed[c][i] = SEEDS[16 * seed_index[4 * c + i / 4] + i];
  end

  logic [3:0]         exponent_1;
  logic [1:0][12:0]   fraction_1;
  logic [1:0][15:0]   seed_1;
  logic signed [34:0] numerator_1;
  logic [19:0]        base_1;

  always_ff @(posedge clk) begin
    exponent_1  <= exponent;
    fraction_1  <= {2{fraction}};
    seed_1      <= seed;
    numerator_1 <= numerator;
    base_1      <= base;
  end

  // stage 2: mantissa times seed
  // (2^32 - t) >> 15 equals ~t[31:15] plus one when t[14:0] is zero, because t < 2^32.
  // Copy 0 of the fraction meets the low seed byte and copy 1 the high one, and copy 0 of the
  // seed meets the low fraction half and copy 1 the high one.
  logic [13:0] mantissa_low_copy;
  logic [13:0] mantissa_high_copy;
  logic [31:0] estimate;

  assign mantissa_low_copy = {1'b1, fraction_1[0]};
  assign mantissa_high_copy = {1'b1, fraction_1[1]};
  assign estimate = (32'(mantissa_low_copy[6:0] * seed_1[0][7:0])
                  + (32'(mantissa_high_copy[6:0] * seed_1[0][15:8]) << 8)
                  + (32'(mantissa_low_copy[13:7] * seed_1[1][7:0]) << 7)
                  + (32'(mantissa_high_copy[13:7] * seed_1[1][15:8]) << 15)) << 2;

  logic [3:0]         exponent_2;
  logic [1:0][16:0]   error_2;
  logic               error_carry_2;
  logic [3:0][15:0]   seed_2;
  logic signed [34:0] numerator_2;
  logic [19:0]        base_2;

  always_ff @(posedge clk) begin
    exponent_2    <= exponent_1;
    error_2       <= {2{~estimate[31:15]}};
    error_carry_2 <= estimate[14:0] == '0;
    seed_2        <= {2{seed_1}};
    numerator_2   <= numerator_1;
    base_2        <= base_1;
  end

  // stage 3: Newton step
  // The error is split into parts of six bits (5:0, 11:6, 16:12). Seed copy p meets error part
  // p, and copy 3 adds the seed on a carry. The refined reciprocal never exceeds 65532, so 16
  // bits hold it. It is held six times, one copy per six-bit part of the numerator in the final
  // product.
  localparam int NUMERATOR_PARTS = 6;

  logic [32:0] refined;

  assign refined = 33'(error_2[0][5:0] * seed_2[0][7:0])
                 + (33'(error_2[1][5:0] * seed_2[0][15:8]) << 8)
                 + (33'(error_2[0][11:6] * seed_2[1][7:0]) << 6)
                 + (33'(error_2[1][11:6] * seed_2[1][15:8]) << 14)
                 + (33'(error_2[0][16:12] * seed_2[2][7:0]) << 12)
                 + (33'(error_2[1][16:12] * seed_2[2][15:8]) << 20)
                 + (error_carry_2 ? 33'(seed_2[3]) : 33'd0);

  logic [3:0]         exponent_3;
  logic [NUMERATOR_PARTS-1:0][15:0] reciprocal_3;
  logic [1:0][34:0]   numerator_3;
  logic               negative_3;
  logic [19:0]        base_3;

  always_ff @(posedge clk) begin
    exponent_3   <= exponent_2;
    reciprocal_3 <= {NUMERATOR_PARTS{refined[31:16]}};
    numerator_3  <= {2{numerator_2}};
    negative_3   <= numerator_2[34];
    base_3       <= base_2;
  end

  // stage 4: partial products of N * r1
  // Only bits 15 and up of the product are summed. Below them the low partial product stands
  // alone, so they carry nothing, and only whether they are all zero matters for rounding.
  // The numerator is split into six-bit parts, three below bit 17 and three above, the top one
  // signed. Numerator copy 0 meets the low reciprocal byte and copy 1 the high one, and
  // reciprocal copy p meets numerator part p.
  logic [32:0]        partial_low;
  logic signed [33:0] partial_high;

  always_comb begin
    partial_low = 33'(numerator_3[0][5:0] * reciprocal_3[0][7:0])
                + (33'(numerator_3[1][5:0] * reciprocal_3[0][15:8]) << 8)
                + (33'(numerator_3[0][11:6] * reciprocal_3[1][7:0]) << 6)
                + (33'(numerator_3[1][11:6] * reciprocal_3[1][15:8]) << 14)
                + (33'(numerator_3[0][16:12] * reciprocal_3[2][7:0]) << 12)
                + (33'(numerator_3[1][16:12] * reciprocal_3[2][15:8]) << 20);
    partial_high = 34'(numerator_3[0][22:17] * reciprocal_3[3][7:0])
                 + (34'(numerator_3[1][22:17] * reciprocal_3[3][15:8]) << 8)
                 + (34'(numerator_3[0][28:23] * reciprocal_3[4][7:0]) << 6)
                 + (34'(numerator_3[1][28:23] * reciprocal_3[4][15:8]) << 14)
                 + (34'($signed(numerator_3[0][34:29]) * $signed({1'b0, reciprocal_3[5][7:0]})) <<< 12)
                 + (34'($signed(numerator_3[1][34:29]) * $signed({1'b0, reciprocal_3[5][15:8]})) <<< 20);
  end

  logic [3:0]         exponent_4;
  logic [3:0]         shift_exponent_4;
  logic [17:0]        partial_low_4;
  logic signed [33:0] partial_high_4;
  logic [1:0]         round_down_4;
  logic [19:0]        base_4;

  always_ff @(posedge clk) begin
    exponent_4       <= exponent_3;
    shift_exponent_4 <= exponent_3;
    partial_low_4    <= partial_low[32:15];
    partial_high_4   <= partial_high;
    round_down_4     <= {2{negative_3 && partial_low[14:0] == '0}};
    base_4           <= base_3;
  end

  // stage 5: round
  // q = (N * r1 + 2^(15+e) - [N < 0]) >>> (16+e) rounds the magnitude half away from zero.
  // The minus one reaches bit 15 only when the product's bits below it are zero.
  logic [13:0]        half;
  logic signed [37:0] rounded;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      if (round_down_4[i / 7])
        half[i] = 4'(i) < exponent_4;
      else
        half[i] = 4'(i) == exponent_4;
    end
    rounded = 38'(partial_high_4) * 38'sd4 + $signed(38'(partial_low_4)) + $signed(38'(half));
  end

  // The shift by e + 1 with e <= 13 reads bits 1 to 34 of the rounded sum only. Each shifter
  // level has one exponent bit copy per six of its multiplexers.
  localparam int SHIFT_GROUP = 6;
  localparam int SHIFT_COPIES = (28 + SHIFT_GROUP - 1) / SHIFT_GROUP;

  logic [33:0]        rounded_5;
  logic [3:0][SHIFT_COPIES-1:0] shift_select_5;
  logic [19:0]        base_5;

  always_ff @(posedge clk) begin
    rounded_5 <= rounded[34:1];
    for (int level = 0; level < 4; level++)
      shift_select_5[level] <= {SHIFT_COPIES{shift_exponent_4[level]}};
    base_5 <= base_4;
  end

  // stage 6: shift, add to base and saturate
  // Each level keeps only the bits that a shift by at most 13 can reach.
  logic [35:0]        level_3;
  logic [27:0]        level_2;
  logic [23:0]        level_1;
  logic [21:0]        level_0;
  logic signed [20:0] quotient;
  logic signed [21:0] total;

  always_comb begin
    level_3 = {2'b00, rounded_5};
    for (int i = 0; i < 28; i++)
      level_2[i] = shift_select_5[3][i / SHIFT_GROUP] ? level_3[i + 8] : level_3[i];
    for (int i = 0; i < 24; i++)
      level_1[i] = shift_select_5[2][i / SHIFT_GROUP] ? level_2[i + 4] : level_2[i];
    for (int i = 0; i < 22; i++)
      level_0[i] = shift_select_5[1][i / SHIFT_GROUP] ? level_1[i + 2] : level_1[i];
    for (int i = 0; i < 21; i++)
      quotient[i] = shift_select_5[0][i / SHIFT_GROUP] ? level_0[i + 1] : level_0[i];
    total = $signed({2'b00, base_5}) + 22'(quotient);
  end

  always_ff @(posedge clk) begin
    if (total[21])
      depth <= '0;
    else if (total[20])
      depth <= '1;
    else
      depth <= total[19:0];
  end

endmodule
