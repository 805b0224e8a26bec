// Window gather between the compute reads and the lanes. Each read step brings word k of the
// stripe's rows, rotated from banks to rows, into a window that also keeps word k-1 of the lane
// rows. Every lane then gets the even pixel of word k with its four neighbors, and one cycle
// later the odd pixel, whose right neighbor is word k+1 straight from the read registers. The
// upper row's depth and confidence come from a copy of the last lane row as read in the previous
// stripe, and the lane results are paired back into write-back words.
module dce_window_gather #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic [3:0][123:0]       read_data,
  input  logic                    step,
  input  logic [1:0]              rotation,
  input  logic                    column_first,
  input  logic                    column_last,
  input  logic                    stripe_first,
  input  logic                    stripe_last,
  output logic [LANES-1:0][61:0]  lane_center,
  output logic [LANES-1:0][61:0]  lane_left,
  output logic [LANES-1:0][61:0]  lane_right,
  output logic [LANES-1:0][61:0]  lane_up,
  output logic [LANES-1:0][61:0]  lane_down,
  input  logic [LANES-1:0][61:0]  lane_result,
  output logic [LANES-1:0][123:0] writeback_word
);

  localparam int ROWS = LANES + 2;
  localparam int TAPS = 5;
  localparam int GROUP = 6;
  localparam int ROW_GROUP = 7;
  localparam int ROW_COPIES = (124 + ROW_GROUP - 1) / ROW_GROUP;
  localparam int TAP_COPIES = (62 + GROUP - 1) / GROUP;

  // tag delay to the read data
  // The sequencer registers a read's tag when it issues the read, four cycles before the data
  // sits in the read registers. The step and the rotation fan out through copies made in the
  // third stage, one per lane tap and one per row.
  logic [3:0]                              step_delay;
  logic [LANES-1:0][TAPS-1:0]              step_copy;
  logic [3:0][3:0]                         flag_delay;
  logic [1:0][1:0]                         rotation_delay;
  logic [ROWS-1:0][1:0]                    rotation_copy;
  logic [ROWS-1:0][ROW_COPIES-1:0][1:0]    word_rotation;
  logic                                    word_step;
  logic                                    word_column_first;
  logic                                    word_column_last;
  logic                                    word_stripe_first;
  logic                                    word_stripe_last;

  always_ff @(posedge clk) begin
    if (rst)
      step_delay <= '0;
    else
      step_delay <= {step_delay[2:0], step};
  end

  always_ff @(posedge clk) begin
    flag_delay <= {flag_delay[2:0], {column_first, column_last, stripe_first, stripe_last}};
    rotation_delay <= {rotation_delay[0], rotation};
    rotation_copy <= {ROWS{rotation_delay[1]}};
    for (int p = 0; p < ROWS; p++)
      word_rotation[p] <= {ROW_COPIES{rotation_copy[p]}};
    step_copy <= {(LANES * TAPS){step_delay[2]}};
  end

  assign word_step = step_delay[3];
  assign {word_column_first, word_column_last, word_stripe_first, word_stripe_last} = flag_delay[3];

  // bank to row rotation
  // With two lanes the top row is odd, so only bank pairs swap.
  logic [ROWS-1:0][123:0] rotated;

  always_comb begin
    for (int p = 0; p < ROWS; p++) begin
      for (int i = 0; i < 124; i++) begin
        logic [1:0] rotation_bits;
        rotation_bits = word_rotation[p][i / ROW_GROUP];
        if (LANES == 2)
          rotation_bits[0] = 1'b1;
        rotated[p][i] = read_data[2'(rotation_bits + 2'(p))][i];
      end
    end
  end

  // window, stepped on read cycles
  logic step_clock;

  dce_clock_gate step_gate (
    .clk         (clk),
    .enable      (word_step),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clock (step_clock)
  );

  logic [ROWS-1:0][123:0]  current;
  logic [LANES-1:0][61:0]  previous_odd;
  logic [31:0][63:0]       row_copy;
  logic [LANES-1:0]        current_column_first;
  logic [LANES-1:0]        current_column_last;
  logic                    current_stripe_first;
  logic                    current_stripe_last;

  always_ff @(posedge step_clock) begin
    current[0] <= {row_copy[31][63:32], rotated[0][91:62], row_copy[31][31:0], rotated[0][29:0]};
    for (int p = 1; p < ROWS; p++)
      current[p] <= rotated[p];
    for (int l = 0; l < LANES; l++)
      previous_odd[l] <= current[l + 1][123:62];
    row_copy <= {row_copy[30:0], {rotated[LANES][123:92], rotated[LANES][61:30]}};
    current_column_first <= {LANES{word_column_first}};
    current_column_last <= {LANES{word_column_last}};
    current_stripe_first <= word_stripe_first;
    current_stripe_last <= word_stripe_last;
  end

  // even and odd phase
  // Every lane tap has its own copies of the phase, one per group of bits.
  logic [LANES-1:0][TAPS-1:0][TAP_COPIES-1:0] even_select;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      for (int tap = 0; tap < TAPS; tap++)
        even_select[l][tap] <= {TAP_COPIES{step_copy[l][tap]}};
  end

  // lane inputs
  // An absent neighbor is sent with confidence 0 (bits 61:50), which gives it weight 0 whatever
  // its other fields hold.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic up_absent;
      logic down_absent;
      up_absent = (l == 0) && current_stripe_first;
      down_absent = (l == LANES - 1) && current_stripe_last;

      for (int i = 0; i < 62; i++) begin
        logic even;
        logic confidence_bit;
        even = even_select[l][0][i / GROUP];
        confidence_bit = i >= 50;
        lane_center[l][i] <= even ? current[l + 1][i] : current[l + 1][62 + i];

        even = even_select[l][1][i / GROUP];
        if (even)
          lane_left[l][i] <= previous_odd[l][i] & ~(confidence_bit & current_column_first[l]);
        else
          lane_left[l][i] <= current[l + 1][i];

        even = even_select[l][2][i / GROUP];
        if (even)
          lane_right[l][i] <= current[l + 1][62 + i];
        else
          lane_right[l][i] <= rotated[l + 1][i] & ~(confidence_bit & current_column_last[l]);

        even = even_select[l][3][i / GROUP];
        lane_up[l][i] <= (even ? current[l][i] : current[l][62 + i]) & ~(confidence_bit & up_absent);

        even = even_select[l][4][i / GROUP];
        lane_down[l][i] <= (even ? current[l + 2][i] : current[l + 2][62 + i]) & ~(confidence_bit & down_absent);
      end
    end
  end

  // write-back words
  logic [LANES-1:0][61:0] even_result;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      even_result[l] <= lane_result[l];
      writeback_word[l] <= {lane_result[l], even_result[l]};
    end
  end

endmodule
