// Loads, uses and changes of register groups over a bench run, read by scripts/load_use.py
`timescale 1ns / 1ps

module load_use;

  softshell_dce_tb bench ();

  localparam int GROUPS = 22;
  localparam int MAX_WORDS = 32;
  // write-back use of the pixel that a lane register holds, in cycles from the register to the
  // write-back word that takes it: the lane inputs 14 (even pixel) and 13 (odd), reciprocal_3 5 and 4
  localparam int TAP_DELAY = 14;
  localparam int RECIPROCAL_DELAY = 5;
  localparam int HISTORY = 16;

  typedef enum int {
    SRAM_DATA, COMPUTE_DATA, PACK_DATA, LOAD_DATA_Q, WRITE_DATA, WRITEBACK_WORD,
    LOAD_SELECT, COMPUTE_SELECT, TABLE_LOAD, WORD_ROTATION,
    ROW_COPY, CURRENT,
    EVEN_RESULT, LANE_CENTER, LANE_LEFT, LANE_RIGHT, LANE_UP, LANE_DOWN,
    CONFIG_DATA, COLLECT_DATA, RECIPROCAL_0, RECIPROCAL_1
  } group_t;

  string    name [GROUPS];
  int       bits [GROUPS];
  int       words [GROUPS];
  bit       on_change [GROUPS];
  longint   loaded [GROUPS];
  longint   used [GROUPS];
  longint   changed [GROUPS];
  bit       fresh [GROUPS][MAX_WORDS];

  longint   cycles = 0;
  longint   step_edges = 0;
  longint   lane_edges [2] = '{0, 0};
  longint   step_open = 0;
  longint   lane_open_count [2] = '{0, 0};
  longint   step_unknown = 0;
  longint   lane_unknown [2] = '{0, 0};
  longint   lane_right_only = 0;
  longint   phase_errors = 0;
  longint   guide_checks = 0;
  longint   guide_errors = 0;
  longint   lane_stalls = 0;
  longint   tag_bank_errors = 0;

  initial begin
    name[SRAM_DATA] = "buffers.sram_data";           bits[SRAM_DATA] = 992;       words[SRAM_DATA] = 8;
    name[COMPUTE_DATA] = "buffers.compute_data";     bits[COMPUTE_DATA] = 496;    words[COMPUTE_DATA] = 4;
    name[PACK_DATA] = "buffers.pack_data";           bits[PACK_DATA] = 256;       words[PACK_DATA] = 4;
    name[LOAD_DATA_Q] = "buffers.load_data_q";       bits[LOAD_DATA_Q] = 124;     words[LOAD_DATA_Q] = 1;
    name[WRITE_DATA] = "loader.write_data";          bits[WRITE_DATA] = 124;      words[WRITE_DATA] = 1;
    name[WRITEBACK_WORD] = "gather.writeback_word";  bits[WRITEBACK_WORD] = 248;  words[WRITEBACK_WORD] = 2;
    name[LOAD_SELECT] = "buffers.load_select";       bits[LOAD_SELECT] = 168;     words[LOAD_SELECT] = 8;
    name[COMPUTE_SELECT] = "buffers.compute_select"; bits[COMPUTE_SELECT] = 84;   words[COMPUTE_SELECT] = 4;
    name[TABLE_LOAD] = "sequencer.table_load";       bits[TABLE_LOAD] = 108;      words[TABLE_LOAD] = 2;
    name[WORD_ROTATION] = "gather.word_rotation";    bits[WORD_ROTATION] = 144;   words[WORD_ROTATION] = 4;
    name[ROW_COPY] = "gather.row_copy";              bits[ROW_COPY] = 2048;       words[ROW_COPY] = 32;
    name[CURRENT] = "gather.current";                bits[CURRENT] = 496;         words[CURRENT] = 4;
    name[EVEN_RESULT] = "gather.even_result";        bits[EVEN_RESULT] = 124;     words[EVEN_RESULT] = 2;
    name[LANE_CENTER] = "gather.lane_center";        bits[LANE_CENTER] = 124;     words[LANE_CENTER] = 2;
    name[LANE_LEFT] = "gather.lane_left";            bits[LANE_LEFT] = 124;       words[LANE_LEFT] = 2;
    name[LANE_RIGHT] = "gather.lane_right";          bits[LANE_RIGHT] = 124;      words[LANE_RIGHT] = 2;
    name[LANE_UP] = "gather.lane_up";                bits[LANE_UP] = 124;         words[LANE_UP] = 2;
    name[LANE_DOWN] = "gather.lane_down";            bits[LANE_DOWN] = 124;       words[LANE_DOWN] = 2;
    name[CONFIG_DATA] = "loader.config_data";        bits[CONFIG_DATA] = 64;      words[CONFIG_DATA] = 1;
    name[COLLECT_DATA] = "packer.collect_data";      bits[COLLECT_DATA] = 64;     words[COLLECT_DATA] = 1;
    name[RECIPROCAL_0] = "g_lane[0].lane.normalizer.reciprocal_3"; bits[RECIPROCAL_0] = 96; words[RECIPROCAL_0] = 1;
    name[RECIPROCAL_1] = "g_lane[1].lane.normalizer.reciprocal_3"; bits[RECIPROCAL_1] = 96; words[RECIPROCAL_1] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      on_change[g] = g == LOAD_SELECT || g == COMPUTE_SELECT || g == TABLE_LOAD || g == WORD_ROTATION;
      loaded[g] = 0;
      used[g] = 0;
      changed[g] = 0;
      for (int w = 0; w < MAX_WORDS; w++)
        fresh[g][w] = 1'b0;
    end
  end

  // One word in one cycle: the value it holds was read (read), it differs from the cycle before
  // (change), and the edge that ends the cycle loads it (load).
  function automatic void tally(int g, int w, bit load, bit read, bit change);
    if (change)
      changed[g]++;
    if (on_change[g]) begin
      if (change)
        used[g]++;
    end else if (fresh[g][w] && read) begin
      used[g]++;
      fresh[g][w] = 1'b0;
    end
    if (load) begin
      loaded[g]++;
      fresh[g][w] = 1'b1;
    end
  endfunction

  // values of the cycle before
  logic [1:0][3:0][123:0] p_sram_data;
  logic [3:0][123:0]      p_compute_data;
  logic [3:0][63:0]       p_pack_data;
  logic [123:0]           p_load_data_q;
  logic [123:0]           p_write_data;
  logic [1:0][123:0]      p_writeback_word;
  logic [1:0][3:0][20:0]  p_load_select;
  logic [3:0][20:0]       p_compute_select;
  logic [1:0][53:0]       p_table_load;
  logic [3:0][35:0]       p_word_rotation;
  logic [31:0][63:0]      p_row_copy;
  logic [3:0][123:0]      p_current;
  logic [1:0][61:0]       p_even_result;
  logic [1:0][61:0]       p_lane_tap [5];
  logic [63:0]            p_config_data;
  logic [63:0]            p_collect_data;
  logic [1:0][95:0]       p_reciprocal;

  // word_step of the cycle before and the one before that, write-back use and lane state by age
  bit                     step_1 = 1'b0;
  bit                     step_2 = 1'b0;
  bit [1:0]               writeback_1 = '0;
  bit [HISTORY-1:0]       lane_open_history = '0;
  logic [HISTORY-1:0][1:0][29:0] center_guide_history;

  logic [1:0][61:0] lane_tap [5];
  assign lane_tap[0] = bench.dut.gather.lane_center;
  assign lane_tap[1] = bench.dut.gather.lane_left;
  assign lane_tap[2] = bench.dut.gather.lane_right;
  assign lane_tap[3] = bench.dut.gather.lane_up;
  assign lane_tap[4] = bench.dut.gather.lane_down;
  wire [1:0][95:0] reciprocal = {bench.dut.g_lane[1].lane.normalizer.reciprocal_3,
                                 bench.dut.g_lane[0].lane.normalizer.reciprocal_3};
  wire [1:0] lane_gate_open = {bench.dut.g_lane[1].lane_gate.open, bench.dut.g_lane[0].lane_gate.open};

  // the gated clocks themselves, against the open cycles counted below
  always @(posedge bench.dut.gather.step_clock) step_edges++;
  always @(posedge bench.dut.g_lane[0].lane_clock) lane_edges[0]++;
  always @(posedge bench.dut.g_lane[1].lane_clock) lane_edges[1]++;

  // Sampled at each clk edge before the design's own updates: the values of the cycle that the edge ends.
  always @(posedge bench.clk) begin
    bit step;
    bit step_gate;
    bit [1:0] writeback_use;
    bit any_load_hit;
    cycles++;
    step = bench.dut.gather.word_step === 1'b1;
    step_gate = bench.dut.gather.step_gate.open === 1'b1;
    // before the reset reaches a gate its enable is unknown, and the simulator passes those edges
    if (step_gate)
      step_open++;
    if ($isunknown(bench.dut.gather.step_gate.open))
      step_unknown++;
    for (int l = 0; l < 2; l++) begin
      if (lane_gate_open[l] === 1'b1)
        lane_open_count[l]++;
      if ($isunknown(lane_gate_open[l]))
        lane_unknown[l]++;
    end

    // SRAM pin data: read when its SRAM takes a write at this edge
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        tally(SRAM_DATA, 4 * x + b, bench.dut.buffers.sram_data_load[x][b] === 1'b1,
              (bench.dut.buffers.sram_enable[x][b] & bench.dut.buffers.sram_write[x][b]) === 1'b1,
              bench.dut.buffers.sram_data[x][b] !== p_sram_data[x][b]);

    // compute read registers: current and row_copy take them on a step, lane_right takes the next
    // word (the odd pixel's right neighbor) two cycles after a step
    for (int b = 0; b < 4; b++)
      tally(COMPUTE_DATA, b, bench.dut.buffers.compute_load[b] === 1'b1, step | step_2, bench.dut.buffers.compute_data[b] !== p_compute_data[b]);
    if (step_2 && !step)
      lane_right_only++;
    // the phases behind that: even select high the cycle after a step, low two cycles after
    for (int l = 0; l < 2; l++)
      for (int tap = 0; tap < 5; tap++) begin
        if (step_1 && bench.dut.gather.even_select[l][tap] !== '1)
          phase_errors++;
        if (step_2 && !step_1 && bench.dut.gather.even_select[l][tap] !== '0)
          phase_errors++;
      end

    // pack read registers: the collect stage takes bank tag_bank when tag_valid[3]
    for (int b = 0; b < 4; b++)
      tally(PACK_DATA, b, bench.dut.buffers.pack_load[b] === 1'b1,
            bench.dut.packer.tag_valid[3] === 1'b1 && bench.dut.packer.tag_bank[0] === 2'(b),
            bench.dut.buffers.pack_data[b] !== p_pack_data[b]);
    if (bench.dut.packer.tag_valid[3] === 1'b1 && bench.dut.packer.tag_bank !== {8{bench.dut.packer.tag_bank[0]}})
      tag_bank_errors++;

    // load data: load_data_q read by a load hit, the loader's write data by write_valid
    any_load_hit = |bench.dut.buffers.load_hit === 1'b1;
    tally(LOAD_DATA_Q, 0, bench.dut.buffers.load_data_load === 1'b1, any_load_hit, bench.dut.buffers.load_data_q !== p_load_data_q);
    tally(WRITE_DATA, 0, bench.dut.loader.write_load === 1'b1, bench.dut.loader.write_valid === 1'b1,
          bench.dut.loader.write_data !== p_write_data);

    // write-back word of lane l: read when an SRAM of bank b (b % 2 == l) takes it at this edge, a
    // compute write hit with its load select low, so that the SRAM writes it at the next edge
    writeback_use = '0;
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        if ((bench.dut.buffers.compute_hit[x][b] & bench.dut.buffers.compute_write_q[b]
             & ~bench.dut.buffers.load_select[x][b][0]) === 1'b1)
          writeback_use[b % 2] = 1'b1;
    for (int l = 0; l < 2; l++)
      tally(WRITEBACK_WORD, l, 1'b1, writeback_use[l],
            bench.dut.gather.writeback_word[l] !== p_writeback_word[l]);

    // rarely changing copies: used = the loads that change them
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        tally(LOAD_SELECT, 4 * x + b, 1'b1, 1'b0,
              bench.dut.buffers.load_select[x][b] !== p_load_select[x][b]);
    for (int b = 0; b < 4; b++)
      tally(COMPUTE_SELECT, b, 1'b1, 1'b0,
            bench.dut.buffers.compute_select[b] !== p_compute_select[b]);
    for (int l = 0; l < 2; l++)
      tally(TABLE_LOAD, l, 1'b1, 1'b0, bench.dut.sequencer.table_load[l] !== p_table_load[l]);
    for (int p = 0; p < 4; p++)
      tally(WORD_ROTATION, p, 1'b1, 1'b0, bench.dut.gather.word_rotation[p] !== p_word_rotation[p]);

    // behind the gather's gate: row_copy is read by the shift (and entry 31 by current[0]) on a
    // step; current by the lane inputs one and two cycles after a step and, rows 1 and 2, by
    // previous_odd on a step
    for (int k = 0; k < 32; k++)
      tally(ROW_COPY, k, step_gate, step, bench.dut.gather.row_copy[k] !== p_row_copy[k]);
    for (int p = 0; p < 4; p++)
      tally(CURRENT, p, step_gate, step_1 | step_2 | (step && (p == 1 || p == 2)),
            bench.dut.gather.current[p] !== p_current[p]);

    // lane pipeline, by the write-back of its pixel: the write-back word at cycle c holds the lane
    // result of c-1 (odd pixel) and, through even_result, of c-2; a lane result leaves 12 cycles
    // after the lane inputs. Counted at the write-back, for the register as it was that many
    // cycles earlier.
    for (int l = 0; l < 2; l++) begin
      bit pixel_used;
      pixel_used = writeback_use[l] | writeback_1[l];
      tally(EVEN_RESULT, l, 1'b1, writeback_use[l], bench.dut.gather.even_result[l] !== p_even_result[l]);
      for (int tap = 0; tap < 5; tap++)
        tally(LANE_CENTER + tap, l, 1'b1, pixel_used && cycles > TAP_DELAY,
              lane_tap[tap][l] !== p_lane_tap[tap][l]);
      tally(RECIPROCAL_0 + l, 0, lane_gate_open[l] === 1'b1, pixel_used && cycles > RECIPROCAL_DELAY,
            reciprocal[l] !== p_reciprocal[l]);
      if (writeback_use[l]) begin
        // the pixels of this write-back went through the lane on an open clock, and carry the
        // guide of the lane inputs 13 and 14 cycles earlier
        if (lane_open_history[TAP_DELAY - 1:0] != '1)
          lane_stalls++;
        guide_checks++;
        if (bench.dut.gather.writeback_word[l][91:62] !== center_guide_history[TAP_DELAY - 2][l]
            || bench.dut.gather.writeback_word[l][29:0] !== center_guide_history[TAP_DELAY - 1][l])
          guide_errors++;
      end
    end

    tally(CONFIG_DATA, 0, 1'b1, bench.dut.loader.config_valid === 1'b1,
          bench.dut.loader.config_data !== p_config_data);
    tally(COLLECT_DATA, 0, 1'b1, bench.dut.packer.collect_valid === 1'b1,
          bench.dut.packer.collect_data !== p_collect_data);

    p_sram_data = bench.dut.buffers.sram_data;
    p_compute_data = bench.dut.buffers.compute_data;
    p_pack_data = bench.dut.buffers.pack_data;
    p_load_data_q = bench.dut.buffers.load_data_q;
    p_write_data = bench.dut.loader.write_data;
    p_writeback_word = bench.dut.gather.writeback_word;
    p_load_select = bench.dut.buffers.load_select;
    p_compute_select = bench.dut.buffers.compute_select;
    p_table_load = bench.dut.sequencer.table_load;
    p_word_rotation = bench.dut.gather.word_rotation;
    p_row_copy = bench.dut.gather.row_copy;
    p_current = bench.dut.gather.current;
    p_even_result = bench.dut.gather.even_result;
    for (int tap = 0; tap < 5; tap++)
      p_lane_tap[tap] = lane_tap[tap];
    p_config_data = bench.dut.loader.config_data;
    p_collect_data = bench.dut.packer.collect_data;
    p_reciprocal = reciprocal;
    step_2 = step_1;
    step_1 = step;
    writeback_1 = writeback_use;
    // in the next cycle, entry k holds the cycle k + 1 before it
    lane_open_history = {lane_open_history[HISTORY-2:0], lane_gate_open === 2'b11};
    center_guide_history = {center_guide_history[HISTORY-2:0],
                            {bench.dut.gather.lane_center[1][29:0], bench.dut.gather.lane_center[0][29:0]}};
  end

  // a run cut short
  longint stop_ns;
  initial
    if ($value$plusargs("load_use_stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("load_use: stopping the run at %0d ns as asked", stop_ns);
      $finish;
    end

  final begin
    int failures;
    failures = 0;
    for (int g = 0; g < GROUPS; g++)
      $display("LOAD_USE %s bits %0d words %0d cycles %0d loaded %0d used %0d changed %0d",
               name[g], bits[g], words[g], cycles, loaded[g], used[g], changed[g]);
    $display("LOAD_USE_CHECK cycles %0d bench_edges %0d step_open %0d step_unknown %0d step_edges %0d lane_open %0d %0d lane_unknown %0d %0d lane_edges %0d %0d",
             cycles, bench.edge_count, step_open, step_unknown, step_edges, lane_open_count[0], lane_open_count[1],
             lane_unknown[0], lane_unknown[1], lane_edges[0], lane_edges[1]);
    $display("LOAD_USE_CHECK compute_data_lane_right_only %0d phase_errors %0d tag_bank_errors %0d guide_checks %0d guide_errors %0d lane_stalls %0d",
             lane_right_only, phase_errors, tag_bank_errors, guide_checks, guide_errors, lane_stalls);
    if (!bench.finishing || bench.edge_count < bench.finish_edge || bench.errors != 0) begin
      $error("load_use: the bench run did not finish cleanly (finishing %0d, edge %0d of %0d, %0d errors)",
             bench.finishing, bench.edge_count, bench.finish_edge, bench.errors);
      failures++;
    end
    // Only the configuration word register may go unread: a case without configuration words
    // leaves the default set in place.
    for (int g = 0; g < GROUPS; g++)
      if (loaded[g] == 0 || (used[g] == 0 && g != CONFIG_DATA) || changed[g] == 0) begin
        $error("load_use: %s has a zero count (loaded %0d, used %0d, changed %0d)", name[g], loaded[g], used[g], changed[g]);
        failures++;
      end
    if (cycles == 0 || step_edges == 0 || lane_edges[0] == 0 || lane_edges[1] == 0 || guide_checks == 0) begin
      $error("load_use: no cycles, gate edges or write-backs counted");
      failures++;
    end
    if (cycles != bench.edge_count || step_open + step_unknown != step_edges
        || lane_open_count[0] + lane_unknown[0] != lane_edges[0]
        || lane_open_count[1] + lane_unknown[1] != lane_edges[1]) begin
      $error("load_use: edges counted two ways disagree");
      failures++;
    end
    if (phase_errors != 0 || tag_bank_errors != 0 || guide_errors != 0 || lane_stalls != 0) begin
      $error("load_use: a use definition does not hold in this run");
      failures++;
    end
    if (failures == 0)
      $display("LOAD_USE PASS");
  end

endmodule
