// Computes one pixel of the joint bilateral diffusion per cycle from the center and its four
// neighbors. Each neighbor is weighted by the range table entry of its color distance times its
// confidence, and is dropped when its depth is too far from a valid center. dce_normalizer divides
// the weighted depth offsets by the weight sum and adds the result to the base depth, and the pixel
// leaves exactly 12 cycles after its inputs with the center's guide and the new confidence.
module dce_pixel_lane #(
  parameter int LOAD_COPIES = 1
) (
  input  logic         clk,
  input  logic [LOAD_COPIES-1:0] table_load,
  input  logic [255:0] table_in,
  input  logic [7:0]   ratio_in,
  input  logic [3:0]   shift_in,
  input  logic [61:0]  center_in,
  input  logic [61:0]  left_in,
  input  logic [61:0]  right_in,
  input  logic [61:0]  up_in,
  input  logic [61:0]  down_in,
  output logic [61:0]  pixel_out
);

  localparam int TAPS = 4;

  // configuration copies
  // The ratio is held four times, one copy per five depth bits of the threshold product. The
  // shift is held per tap as two one-hot selects, one for the low and one for the high two bits.
  // Copy c of the table load writes group c of the registers.
  localparam int RATIO_COPIES = 4;
  localparam int CONFIG_BITS = 256 + RATIO_COPIES * 8 + TAPS * 8;
  localparam int SHIFT_BASE = 256 + RATIO_COPIES * 8;
  localparam int LOAD_GROUP = (CONFIG_BITS + LOAD_COPIES - 1) / LOAD_COPIES;

  logic [255:0]     range_table;
  logic [RATIO_COPIES-1:0][7:0] ratio;
  logic [3:0]       shift_low_select [TAPS];
  logic [3:0]       shift_high_select [TAPS];
  logic [CONFIG_BITS-1:0] config_in;
  logic [CONFIG_BITS-1:0] config_q;

  always_comb begin
    config_in[255:0] = table_in;
    config_in[SHIFT_BASE-1:256] = {RATIO_COPIES{ratio_in}};
    for (int tap = 0; tap < TAPS; tap++) begin
      config_in[SHIFT_BASE + 8*tap +: 4] = 4'b0001 << shift_in[1:0];
      config_in[SHIFT_BASE + 4 + 8*tap +: 4] = 4'b0001 << shift_in[3:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONFIG_BITS; i++)
      if (table_load[i / LOAD_GROUP])
        config_q[i] <= config_in[i];
  end

  always_comb begin
    range_table = config_q[255:0];
    ratio = config_q[SHIFT_BASE-1:256];
    for (int tap = 0; tap < TAPS; tap++) begin
      shift_low_select[tap] = config_q[SHIFT_BASE + 8*tap +: 4];
      shift_high_select[tap] = config_q[SHIFT_BASE + 4 + 8*tap +: 4];
    end
  end

  // stage 1: input registers and center pipeline
  // The center depth is held once per tap for the depth differences and once for the threshold.
  logic [29:0] guide [1:12];
  logic [11:0] center_confidence [1:5];
  logic [19:0] center_depth [1:5];
  logic [19:0] tap_center_depth_1 [TAPS];
  logic [61:0] neighbor_1 [TAPS];

  always_ff @(posedge clk) begin
    guide[1]             <= center_in[29:0];
    center_depth[1]      <= center_in[49:30];
    center_confidence[1] <= center_in[61:50];
    for (int tap = 0; tap < TAPS; tap++)
      tap_center_depth_1[tap] <= center_in[49:30];
    neighbor_1[0] <= left_in;
    neighbor_1[1] <= right_in;
    neighbor_1[2] <= up_in;
    neighbor_1[3] <= down_in;

    for (int stage = 2; stage <= 12; stage++)
      guide[stage] <= guide[stage-1];
    for (int stage = 2; stage <= 5; stage++) begin
      center_depth[stage]      <= center_depth[stage-1];
      center_confidence[stage] <= center_confidence[stage-1];
    end
  end

  // stage 2: color distance, depth difference, threshold
  logic        hole;
  logic [27:0] threshold_product;
  logic [11:0] distance [TAPS];
  logic [20:0] difference [TAPS];

  always_comb begin
    hole = center_confidence[1] == '0;
    threshold_product = '0;
    for (int part = 0; part < RATIO_COPIES; part++)
      threshold_product = threshold_product + ((28'(center_depth[1][5*part +: 5]) * ratio[part]) << (5 * part));
    for (int tap = 0; tap < TAPS; tap++) begin
      distance[tap] = 12'(absolute_difference(neighbor_1[tap][9:0], guide[1][9:0]))
                    + 12'(absolute_difference(neighbor_1[tap][19:10], guide[1][19:10]))
                    + 12'(absolute_difference(neighbor_1[tap][29:20], guide[1][29:20]));
      difference[tap] = {1'b0, neighbor_1[tap][49:30]}
                      - {1'b0, hole ? 20'd0 : tap_center_depth_1[tap]};
    end
  end

  logic              hole_2;
  logic [19:0]       threshold_2 [TAPS];
  logic [11:0]       distance_2 [TAPS];
  logic signed [20:0] difference_2 [TAPS];
  logic [11:0]       confidence_2 [TAPS];

  always_ff @(posedge clk) begin
    hole_2 <= hole;
    for (int tap = 0; tap < TAPS; tap++) begin
      threshold_2[tap]  <= threshold_product[27:8];
      distance_2[tap]   <= distance[tap];
      difference_2[tap] <= difference[tap];
      confidence_2[tap] <= neighbor_1[tap][61:50];
    end
  end

  // stage 3: range lookup and depth test
  logic [11:0] scaled [TAPS];
  logic [4:0]  range_index [TAPS];
  logic        rejected [TAPS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [11:0] partly_scaled;
      partly_scaled = '0;
      scaled[tap] = '0;
      for (int k = 0; k < 4; k++)
        partly_scaled = partly_scaled | (shift_low_select[tap][k] ? distance_2[tap] >> k : 12'd0);
      for (int k = 0; k < 4; k++)
        scaled[tap] = scaled[tap] | (shift_high_select[tap][k] ? partly_scaled >> (4 * k) : 12'd0);
      range_index[tap] = (scaled[tap][11:5] != '0) ? 5'd31 : scaled[tap][4:0];
      rejected[tap] = !hole_2
                    && (above_threshold(difference_2[tap], threshold_2[tap])
                        || below_threshold(difference_2[tap], threshold_2[tap]));
    end
  end

  // The range weight is held twice, one copy per half of the confidence in its product.
  logic              hole_3;
  logic [1:0][7:0]   range_3 [TAPS];
  logic [11:0]       confidence_3 [TAPS];
  logic signed [20:0] difference_3 [TAPS];

  always_ff @(posedge clk) begin
    hole_3 <= hole_2;
    for (int tap = 0; tap < TAPS; tap++) begin
      range_3[tap]      <= {2{rejected[tap] ? 8'd0 : range_table[8*range_index[tap] +: 8]}};
      confidence_3[tap] <= confidence_2[tap];
      difference_3[tap] <= difference_2[tap];
    end
  end

  // stage 4: weights
  // The product of weight and depth difference is split into sub-products of the weight halves
  // (bits 5:0 and 11:6) and the difference parts (bits 4:0, 9:5, 15:10 and the signed 20:16).
  // Weight copy p meets difference part p and difference copy h meets weight half h, so every
  // register bit enters one sub-product. The sum has a weight copy of its own.
  localparam int PARTS = 4;

  logic [19:0] weight_product [TAPS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++)
      weight_product[tap] = 20'(range_3[tap][0] * confidence_3[tap][5:0])
                          + (20'(range_3[tap][1] * confidence_3[tap][11:6]) << 6);
  end

  logic                     hole_4;
  logic [11:0]              weight_sum_4 [TAPS];
  logic [PARTS-1:0][1:0][5:0] weight_4 [TAPS];
  logic [1:0][20:0]         difference_4 [TAPS];

  always_ff @(posedge clk) begin
    hole_4 <= hole_3;
    for (int tap = 0; tap < TAPS; tap++) begin
      weight_sum_4[tap] <= weight_product[tap][19:8];
      weight_4[tap]     <= {PARTS{weight_product[tap][19:8]}};
      difference_4[tap] <= {2{difference_3[tap]}};
    end
  end

  // stage 5: weight sum and partial products
  logic              hole_5;
  logic [13:0]       weight_sum_5;
  logic [21:0]       product_low_5 [TAPS];
  logic signed [22:0] product_high_5 [TAPS];

  always_ff @(posedge clk) begin
    hole_5 <= hole_4;
    weight_sum_5 <= 14'(weight_sum_4[0]) + 14'(weight_sum_4[1])
                  + 14'(weight_sum_4[2]) + 14'(weight_sum_4[3]);
    for (int tap = 0; tap < TAPS; tap++) begin
      product_low_5[tap]  <= 22'(weight_4[tap][0][0] * difference_4[tap][0][4:0])
                           + (22'(weight_4[tap][0][1] * difference_4[tap][1][4:0]) << 6)
                           + (22'(weight_4[tap][1][0] * difference_4[tap][0][9:5]) << 5)
                           + (22'(weight_4[tap][1][1] * difference_4[tap][1][9:5]) << 11);
      product_high_5[tap] <= 23'(weight_4[tap][2][0] * difference_4[tap][0][15:10])
                           + (23'(weight_4[tap][2][1] * difference_4[tap][1][15:10]) << 6)
                           + (23'($signed({1'b0, weight_4[tap][3][0]}) * $signed(difference_4[tap][0][20:16])) << 6)
                           + (23'($signed({1'b0, weight_4[tap][3][1]}) * $signed(difference_4[tap][1][20:16])) << 12);
    end
  end

  // stage 6: numerator, confidence and base
  // A pixel with no weight keeps its depth: its numerator is zero, so the base is set to the
  // center depth even for a hole.
  logic signed [34:0] numerator;

  always_comb begin
    numerator = '0;
    for (int tap = 0; tap < TAPS; tap++)
      numerator = numerator + (35'(product_high_5[tap]) <<< 10) + 35'(product_low_5[tap]);
  end

  logic               unweighted;
  logic signed [34:0] numerator_6;
  logic [3:0]         exponent_6;
  logic [12:0]        fraction_6;
  logic [7:0][5:0]    seed_index_6;
  logic [3:0]         exponent;
  logic [15:0]        mantissa;
  logic [19:0]        base_6;
  logic [11:0]        confidence [6:12];

  assign unweighted = weight_sum_5 == '0;

  // The weight sum is normalized here, a stage ahead of the normalizer's seed lookup, to keep
  // the lookup path short. The mantissa's leading one is dropped.
  always_comb begin
    exponent = '0;
    for (int i = 1; i < 14; i++)
      if (weight_sum_5[i]) exponent = 4'(i);
    mantissa = 16'({2'b00, weight_sum_5} << (4'd15 - exponent));
  end

  always_ff @(posedge clk) begin
    numerator_6   <= numerator;
    exponent_6    <= exponent;
    fraction_6    <= mantissa[14:2];
    seed_index_6  <= {8{mantissa[14:9]}};
    base_6        <= (hole_5 && !unweighted) ? 20'd0 : center_depth[5];
    if (unweighted)
      confidence[6] <= center_confidence[5];
    else if (weight_sum_5[13:12] != '0)
      confidence[6] <= '1;
    else
      confidence[6] <= weight_sum_5[11:0];
    for (int stage = 7; stage <= 12; stage++)
      confidence[stage] <= confidence[stage-1];
  end

  // stages 7 to 12: divide and add to base
  logic [19:0] depth_12;

  dce_normalizer normalizer (
    .clk        (clk),
    .exponent   (exponent_6),
    .fraction   (fraction_6),
    .seed_index (seed_index_6),
    .numerator  (numerator_6),
    .base       (base_6),
    .depth      (depth_12)
  );

  assign pixel_out = {confidence[12], depth_12, guide[12]};

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // difference > threshold, as threshold - difference < 0
  function automatic logic above_threshold(input logic signed [20:0] value, input logic [19:0] limit);
    logic [21:0] sum;
    sum = {2'b00, limit} - {value[20], value};
    return sum[21];
  endfunction

  // difference < -threshold, as difference + threshold < 0
  function automatic logic below_threshold(input logic signed [20:0] value, input logic [19:0] limit);
    logic [21:0] sum;
    sum = {value[20], value} + {2'b00, limit};
    return sum[21];
  endfunction

endmodule
