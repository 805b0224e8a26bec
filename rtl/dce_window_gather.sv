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
  output logic [LANES-1:0]        lane_valid,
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

  // tag delay to the read data
  // The sequencer registers a read's tag when it issues the read, four cycles before the data
  // sits in the read registers.
  logic [3:0] step_delay;
  logic [3:0][5:0] flag_delay;
  logic       word_step;
  logic [1:0] word_rotation;
  logic       word_column_first;
  logic       word_column_last;
  logic       word_stripe_first;
  logic       word_stripe_last;

  always_ff @(posedge clk) begin
    if (rst)
      step_delay <= '0;
    else
      step_delay <= {step_delay[2:0], step};
  end

  always_ff @(posedge clk) begin
    flag_delay <= {flag_delay[2:0], {rotation, column_first, column_last, stripe_first, stripe_last}};
  end

  assign word_step = step_delay[3];
  assign {word_rotation, word_column_first, word_column_last, word_stripe_first, word_stripe_last} = flag_delay[3];

  // bank to row rotation
  // With two lanes the top row is odd, so only bank pairs swap.
  logic [1:0] effective_rotation;
  logic [ROWS-1:0][123:0] rotated;

  if (LANES == 2) begin : g_pair_rotation
    assign effective_rotation = {word_rotation[1], 1'b1};
  end
  else begin : g_full_rotation
    assign effective_rotation = word_rotation;
  end

  always_comb begin
    for (int p = 0; p < ROWS; p++)
      rotated[p] = read_data[2'(effective_rotation + 2'(p))];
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
  logic                    current_column_first;
  logic                    current_column_last;
  logic                    current_stripe_first;
  logic                    current_stripe_last;

  always_ff @(posedge step_clock) begin
    current[0] <= {row_copy[31][63:32], rotated[0][91:62], row_copy[31][31:0], rotated[0][29:0]};
    for (int p = 1; p < ROWS; p++)
      current[p] <= rotated[p];
    for (int l = 0; l < LANES; l++)
      previous_odd[l] <= current[l + 1][123:62];
    row_copy <= {row_copy[30:0], {rotated[LANES][123:92], rotated[LANES][61:30]}};
    current_column_first <= word_column_first;
    current_column_last <= word_column_last;
    current_stripe_first <= word_stripe_first;
    current_stripe_last <= word_stripe_last;
  end

  // even and odd phase
  // Every lane tap has its own copy of the phase to keep the select fanout low.
  logic                      even_phase;
  logic                      odd_phase;
  logic [LANES-1:0][TAPS-1:0] even_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_phase <= 1'b0;
      odd_phase <= 1'b0;
      lane_valid <= '0;
    end
    else begin
      even_phase <= word_step;
      odd_phase <= even_phase;
      lane_valid <= {LANES{even_phase | odd_phase}};
    end
  end

  always_ff @(posedge clk) begin
    even_select <= {(LANES * TAPS){word_step}};
  end

  // lane inputs
  // An absent neighbor is sent as all zeros, which gives it confidence 0.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic up_absent;
      logic down_absent;
      up_absent = (l == 0) && current_stripe_first;
      down_absent = (l == LANES - 1) && current_stripe_last;

      if (even_select[l][0])
        lane_center[l] <= current[l + 1][61:0];
      else
        lane_center[l] <= current[l + 1][123:62];

      if (even_select[l][1])
        lane_left[l] <= current_column_first ? 62'd0 : previous_odd[l];
      else
        lane_left[l] <= current[l + 1][61:0];

      if (even_select[l][2])
        lane_right[l] <= current[l + 1][123:62];
      else
        lane_right[l] <= current_column_last ? 62'd0 : rotated[l + 1][61:0];

      if (up_absent)
        lane_up[l] <= 62'd0;
      else if (even_select[l][3])
        lane_up[l] <= current[l][61:0];
      else
        lane_up[l] <= current[l][123:62];

      if (down_absent)
        lane_down[l] <= 62'd0;
      else if (even_select[l][4])
        lane_down[l] <= current[l + 2][61:0];
      else
        lane_down[l] <= current[l + 2][123:62];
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
