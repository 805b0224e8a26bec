// Self-checking top-level testbench of softshell_dce against the reference model's cases
`timescale 1ns / 1ps

module softshell_dce_tb;

  localparam int MAX_IN_BEATS = 16384;
  localparam int MAX_OUT_BEATS = 8192;
  localparam int TILE_IN_BEATS = 1024;
  localparam int TILE_OUT_BEATS = 672;
  localparam int MAX_ERRORS = 10;
  localparam longint IDLE_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam longint TILE_CYCLES_LIMIT = 4200;
  localparam logic [127:0] IN_SENTINEL = {4{32'h5a5a_c3c3}};
  localparam logic [63:0] OUT_SENTINEL = {2{32'ha5a5_3c3c}};

  // clock

  function automatic real plusarg_period();
    real value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real period_ns = plusarg_period();
  logic clk = 1'b0;

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  // design

  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_first;
  logic out_last;
  logic [7:0] scan_out;

  softshell_dce dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_first(out_first),
    .out_last (out_last),
    .scan_en  (1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out)
  );

  // run selection

  string test_name = "";
  string case_name = "";
  string next_case = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int in_bubble_pct = 0;
  int in_bubble_max = 1;
  int out_stall_pct = 0;
  int out_stall_max = 1;
  int resets_planned = 0;
  bit reset_run = 1'b0;
  bit measure = 1'b0;
  bit skid_run = 1'b0;

  // case data

  logic [127:0] in_mem [MAX_IN_BEATS];
  logic [63:0] out_mem [MAX_OUT_BEATS];
  logic [31:0] len_mem [4];
  int in_beats;
  int out_beats;
  int plain_tiles;
  int prefix_beats;

  // own generator, so every simulator sees the same stimulus
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // bookkeeping

  longint edge_count = 0;
  int errors = 0;

  logic s_in_valid = 1'b0;
  logic s_in_ready = 1'b0;
  logic [127:0] s_in_data = '0;
  logic s_out_valid = 1'b0;
  logic s_out_ready = 1'b0;
  logic [63:0] s_out_data = '0;
  logic s_out_first = 1'b0;
  logic s_out_last = 1'b0;

  // rst_n as sampled at the last six edges, [1] the latest; 1 until known
  logic history [1:6] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

  int src_index = 0;
  int accepted_beats = 0;
  bit prefix_cleared;
  int current_tile = -1;
  int current_count = 0;
  int load_position = 0;
  bit current_live = 1'b0;
  int expected_tiles [$];
  int live_tiles_since_reset = 0;
  longint first_loaded_edge = 0;

  bit out_active = 1'b0;
  int out_tile = 0;
  int out_position = 0;
  int tiles_checked = 0;
  int tiles_checked_since_reset = 0;
  longint last_tile_done_edge = 0;
  longint tile_first_edge [$];
  int total_out_beats = 0;
  int cuts = 0;
  bit cut_pending = 1'b0;
  int firsts_after_cut = 0;

  int resets_started = 0;
  int releases_checked = 0;
  bit reset_busy = 1'b1;
  longint next_reset_edge = 0;
  int reset_low_edges = 3;
  real reset_fall_fraction = 0.3;
  real reset_rise_fraction = 0.6;
  longint reset_edge_k = -1;
  bit in_fire_log [0:5];
  bit out_fire_log [0:5];

  // configuration words that reset_load sends right before its last reset, so they must be lost
  localparam int LOST_WORDS = 5;
  logic [127:0] lost_word [LOST_WORDS];
  bit lost_active = 1'b0;
  bit offered_lost = 1'b0;
  int lost_offered = 0;
  int lost_accepted = 0;
  longint lost_last_edge = -1;
  int first_tile_since_reset = -1;

  // reserved beats that the workload run sends between tiles 1 and 2, while no buffer is free
  localparam int BETWEEN_BEATS = 3;
  logic [127:0] between_beat [BETWEEN_BEATS];
  bit between_active = 1'b0;
  bit offered_between = 1'b0;
  int between_offered = 0;
  int between_accepted = 0;
  longint between_first_edge = -1;
  bit between_checked = 1'b0;

  // skid run: the beat after a waiting tile start goes in at once, or one edge before the start is released
  int starts_taken = 0;
  int watched_tile = -1;
  bit watched_aligned;
  longint watched_edge;
  int watched_low_edges;
  longint release_offset = -1;
  int long_waits = 0;
  int aligned_tiles = 0;
  int aligned_hits = 0;
  localparam int IDLE_TILE = 6;
  int idle_waits = 0;

  bit hold_pending = 1'b0;
  logic [63:0] hold_data;
  logic hold_first;
  logic hold_last;

  int in_bubble_left = 0;
  int out_stall_left = 0;
  bit handshake_defined = 1'b0;
  bit reset_acted = 1'b0;
  bit x_reported = 1'b0;
  longint last_activity_edge = 0;
  bit finishing = 1'b0;
  longint finish_edge = 0;

  task automatic report(string what);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH ERROR run %s edge %0d (%0t): %s", test_name, edge_count, $time, what);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL run %s: %0d errors", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // case files

  // Each case goes in behind the beats of the one before, and its tiles start from the
  // configuration that case leaves.
  task automatic read_case(string name);
    string base = {case_dir, "/", name};
    int fd;
    int case_in;
    int case_out;
    foreach (len_mem[i]) len_mem[i] = '0;
    fd = $fopen({base, ".len.hex"}, "r");
    if (fd == 0) begin
      report({"cannot open ", base, ".len.hex"});
      finish_run();
    end
    $fclose(fd);
    $readmemh({base, ".len.hex"}, len_mem);
    case_in = len_mem[0];
    case_out = len_mem[1];
    if (case_in < 1 || in_beats + case_in > MAX_IN_BEATS || case_out < TILE_OUT_BEATS
        || out_beats + case_out > MAX_OUT_BEATS || case_out % TILE_OUT_BEATS != 0) begin
      report($sformatf("case %s has bad counts %0d in, %0d out", name, case_in, case_out));
      finish_run();
    end
    $readmemh({base, ".in.hex"}, in_mem, in_beats);
    $readmemh({base, ".out.hex"}, out_mem, out_beats);
    in_beats += case_in;
    out_beats += case_out;
    if (in_mem[in_beats - 1] === IN_SENTINEL || (in_beats < MAX_IN_BEATS && in_mem[in_beats] !== IN_SENTINEL))
      report($sformatf("case %s: input file does not hold %0d beats", name, case_in));
    else if (out_mem[out_beats - 1] === OUT_SENTINEL || (out_beats < MAX_OUT_BEATS && out_mem[out_beats] !== OUT_SENTINEL))
      report($sformatf("case %s: expected file does not hold %0d beats", name, case_out));
  endtask

  task automatic load_case();
    foreach (in_mem[i]) in_mem[i] = IN_SENTINEL;
    foreach (out_mem[i]) out_mem[i] = OUT_SENTINEL;
    in_beats = 0;
    out_beats = 0;
    read_case(case_name);
    plain_tiles = len_mem[2];
    prefix_beats = len_mem[3];
    if (errors == 0 && next_case != "") begin
      read_case(next_case);
      // a reset run goes on with the plain tiles of the next case
      if (reset_run) begin
        if (len_mem[3] != 0)
          report($sformatf("case %s has a configuration prefix, so a reset run cannot play it second", next_case));
        plain_tiles += len_mem[2];
      end
    end
    if (reset_run && (plain_tiles == 0 || in_beats != prefix_beats + plain_tiles * TILE_IN_BEATS))
      report($sformatf("case %s is not a sequence of plain tiles, so a reset run cannot use it", case_name));
    if (errors != 0)
      finish_run();
    prefix_cleared = (prefix_beats == 0);
    $display("run %s: case %s%s, %0d input beats, %0d output beats, %0d plain tiles, prefix %0d, seed %0d, period %0.3f ns",
             test_name, case_name, next_case == "" ? "" : {" then ", next_case}, in_beats, out_beats, plain_tiles,
             prefix_beats, seed, period_ns);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      report("no +test= given");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 1;

    case (test_name)
      "workload": begin
        case_name = "workload";
        measure = 1'b1;
      end
      "extremes": begin
        case_name = "extremes";
        next_case = "rounding";
      end
      "config": begin
        case_name = "config";
        next_case = "waiting";
      end
      "skid": begin
        case_name = "skid";
        skid_run = 1'b1;
      end
      "stalls": begin
        case_name = "config";
        in_bubble_pct = 20;
        in_bubble_max = 12;
        out_stall_pct = 25;
        out_stall_max = 40;
      end
      "reset_load": begin
        case_name = "restart";
        next_case = "reload";
        reset_run = 1'b1;
        resets_planned = 3;
      end
      "reset_compute", "reset_unload": begin
        case_name = "workload";
        reset_run = 1'b1;
        resets_planned = 2;
      end
      "reset_random": begin
        case_name = "workload";
        reset_run = 1'b1;
        resets_planned = 2;
        in_bubble_pct = 10;
        in_bubble_max = 6;
        out_stall_pct = 15;
        out_stall_max = 20;
      end
      default: begin
        report({"unknown test ", test_name});
        finish_run();
      end
    endcase
    if ($value$plusargs("case=%s", case_name))
      next_case = "";
    load_case();
    if (!reset_run) begin
      for (int t = 0; t < out_beats / TILE_OUT_BEATS; t++)
        expected_tiles.push_back(t);
    end
    next_reset_edge = longint'(random_range(1200, 4000));

    // zero range table, then ratio 0 and shift 15
    for (int a = 0; a < 4; a++)
      lost_word[a] = {4'h2, 4'(a), 120'd0};
    lost_word[4] = {4'h2, 4'h4, 56'd0, 64'h0f00};

    between_beat[0] = {4'h3, {31{4'h5}}};
    between_beat[1] = {4'h8, {31{4'ha}}};
    between_beat[2] = {4'hf, 124'd0};
  end

  // power-up reset; later resets come from the edge process
  initial begin
    repeat (5) @(posedge clk);
    #(0.6 * period_ns) rst_n = 1'b1;
  end

  event reset_go;

  initial begin
    forever begin
      @(reset_go);
      #(reset_fall_fraction * period_ns) rst_n = 1'b0;
      repeat (reset_low_edges) @(posedge clk);
      #(reset_rise_fraction * period_ns) rst_n = 1'b1;
    end
  end

  // sample everything mid-cycle, so that a zero-delay netlist cannot race the edge process
  always @(negedge clk) begin
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_in_data = in_data;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_data = out_data;
    s_out_first = out_first;
    s_out_last = out_last;
    // an unknown output is reported once, so that the run goes on to its other checks
    if (handshake_defined && !x_reported) begin
      assert (!$isunknown({in_ready, out_valid}) && !(out_valid && $isunknown(out_data))
              && !(reset_acted && $isunknown({out_first, out_last, scan_out})))
      else begin
        x_reported = 1'b1;
        report($sformatf("unknown output: in_ready %b out_valid %b out_first %b out_last %b scan_out %b out_data %h",
                         in_ready, out_valid, out_first, out_last, scan_out, out_data));
      end
    end
  end

  // input side

  function automatic bit aligned_tile(int tile);
    return tile >= 3 && tile % 2 == 1 && release_offset >= 0;
  endfunction

  function automatic bit source_held();
    int tile = starts_taken - 1;
    // reset_unload holds the second tile back until the first leaves, so both streams move at once
    if (test_name == "reset_unload")
      return resets_started == 0 && live_tiles_since_reset >= 1 && total_out_beats == 0;
    // One even tile leaves the bus idle, with bit 127 set, while its word waits in the second entry.
    if (skid_run && watched_tile == IDLE_TILE)
      return 1'b1;
    // Tile n waits for the buffer of tile n-2. On an aligned tile the beat after the start is held
    // back until the edge before the start is released, as timed by the last long wait.
    if (skid_run && src_index > 0 && in_mem[src_index - 1][127:124] == 4'h1 && aligned_tile(tile))
      return tile_first_edge.size() < tile - 1 || edge_count < tile_first_edge[tile - 2] + release_offset - 3;
    return 1'b0;
  endfunction

  task automatic accept_beat();
    int index = src_index;
    if (offered_lost) begin
      lost_accepted++;
      lost_last_edge = edge_count;
      last_activity_edge = edge_count;
      return;
    end
    if (offered_between) begin
      if (between_accepted == 0)
        between_first_edge = edge_count;
      else if (edge_count != between_first_edge + between_accepted)
        report($sformatf("reserved beat %0d after tile 1 went in at edge %0d, expected %0d, with the skid buffer free",
                         between_accepted, edge_count, between_first_edge + between_accepted));
      between_accepted++;
      last_activity_edge = edge_count;
      return;
    end
    if (between_accepted > 0 && !between_checked) begin
      between_checked = 1'b1;
      $display("run %s: %0d reserved beats went in from edge %0d, tile 2 start at edge %0d", test_name,
               between_accepted, between_first_edge, edge_count);
      if (between_accepted != BETWEEN_BEATS || edge_count != between_first_edge + BETWEEN_BEATS)
        report($sformatf("tile 2 start went in at edge %0d after %0d reserved beats from edge %0d, expected edge %0d",
                         edge_count, between_accepted, between_first_edge, between_first_edge + BETWEEN_BEATS));
    end
    src_index++;
    accepted_beats++;
    last_activity_edge = edge_count;
    if (skid_run) begin
      if (in_mem[index][127:124] == 4'h1) begin
        starts_taken++;
      end else if (index > 0 && in_mem[index - 1][127:124] == 4'h1 && starts_taken >= 3) begin
        watched_tile = starts_taken - 1;
        watched_aligned = aligned_tile(watched_tile);
        watched_edge = edge_count;
        watched_low_edges = 0;
      end
    end
    if (!reset_run || index < prefix_beats)
      return;
    begin
      int relative = index - prefix_beats;
      int tile = relative / TILE_IN_BEATS;
      int position = relative % TILE_IN_BEATS;
      load_position = position + 1;
      if (position == 0) begin
        current_tile = tile;
        current_count = 1;
        current_live = prefix_cleared;
      end else if (current_live && tile == current_tile && position == current_count) begin
        current_count++;
      end else begin
        current_live = 1'b0;
      end
      if (current_live && current_count == TILE_IN_BEATS) begin
        expected_tiles.push_back(current_tile);
        live_tiles_since_reset++;
        if (live_tiles_since_reset == 1)
          first_loaded_edge = edge_count;
        current_live = 1'b0;
      end
    end
  endtask

  // output side

  task automatic check_beat();
    logic [63:0] expected;
    bit first;
    bit last;
    total_out_beats++;
    last_activity_edge = edge_count;
    if (!out_active) begin
      if (expected_tiles.size() == 0) begin
        report($sformatf("output beat %h (first %b last %b) when no tile is expected",
                         s_out_data, s_out_first, s_out_last));
        return;
      end
      out_tile = expected_tiles.pop_front();
      out_position = 0;
      out_active = 1'b1;
      if (tiles_checked_since_reset == 0)
        first_tile_since_reset = out_tile;
      tile_first_edge.push_back(edge_count);
      if (cut_pending) begin
        firsts_after_cut++;
        cut_pending = 1'b0;
      end
    end
    expected = out_mem[out_tile * TILE_OUT_BEATS + out_position];
    first = (out_position == 0);
    last = (out_position == TILE_OUT_BEATS - 1);
    if (s_out_data !== expected || s_out_first !== first || s_out_last !== last)
      report($sformatf("tile %0d beat %0d (row %0d, word %0d): got data %h first %b last %b, expected %h first %b last %b",
                       out_tile, out_position, 4 + out_position / 28, 2 + out_position % 28,
                       s_out_data, s_out_first, s_out_last, expected, first, last));
    out_position++;
    if (out_position == TILE_OUT_BEATS) begin
      out_active = 1'b0;
      tiles_checked++;
      tiles_checked_since_reset++;
      last_tile_done_edge = edge_count;
    end
  endtask

  // skid buffer waits

  task automatic end_watch();
    int tile = watched_tile;
    longint offset;
    watched_tile = -1;
    if (tile_first_edge.size() < tile - 1) begin
      report($sformatf("tile %0d start went in before tile %0d began to leave", tile, tile - 2));
      return;
    end
    offset = edge_count - tile_first_edge[tile - 2];
    $display("run %s: tile %0d start, next beat in at edge %0d, in_ready low for %0d edges, back %0d edges after tile %0d's first beat",
             test_name, tile, watched_edge, watched_low_edges, offset, tile - 2);
    if (watched_aligned) begin
      aligned_tiles++;
      if (watched_low_edges == 1)
        aligned_hits++;
      else
        report($sformatf("tile %0d: in_ready low for %0d edges after the beat that followed the start, expected 1",
                         tile, watched_low_edges));
    end else if (watched_low_edges == 0) begin
      report($sformatf("tile %0d start did not wait with in_ready low while tile %0d was leaving", tile, tile - 2));
    end else begin
      long_waits++;
      release_offset = offset;
      if (tile == IDLE_TILE)
        idle_waits++;
    end
  endtask

  // reset scheduling

  function automatic bit reset_due(bit in_fire, bit out_fire);
    if (reset_busy || resets_started >= resets_planned)
      return 1'b0;
    case (test_name)
      "reset_load":
        return (resets_started == 0 && load_position == 500)
            || (resets_started == 1 && current_live && live_tiles_since_reset == 1 && load_position == 700)
            || (resets_started == 2 && lost_accepted == 1);
      "reset_compute":
        return (resets_started == 0 && live_tiles_since_reset >= 1 && total_out_beats == 0
                && edge_count - first_loaded_edge == 2000)
            || (resets_started == 1 && tiles_checked_since_reset == 1 && !out_active
                && edge_count - last_tile_done_edge == 1500);
      "reset_unload":
        return out_active && ((resets_started == 0 && out_position >= 300 && in_fire && out_fire)
                              || (resets_started == 1 && out_position == 1));
      "reset_random":
        return edge_count >= next_reset_edge && src_index + 2 * TILE_IN_BEATS <= in_beats;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic start_reset();
    resets_started++;
    reset_busy = 1'b1;
    if (test_name == "reset_random") begin
      reset_low_edges = random_range(1, 6);
      // never at the falling edge, where the bench samples
      reset_fall_fraction = 0.1 * random_range(1, 8);
      reset_rise_fraction = 0.1 * random_range(1, 8);
      if (reset_fall_fraction > 0.45)
        reset_fall_fraction += 0.1;
      if (reset_rise_fraction > 0.45)
        reset_rise_fraction += 0.1;
    end else begin
      // one, three and five edges, the first shorter than the reset tree
      reset_low_edges = 2 * resets_started - 1;
      reset_fall_fraction = 0.4;
      reset_rise_fraction = 0.7;
    end
    reset_edge_k = edge_count + 1;
    $display("run %s: reset %0d falls %0.1f cycle after edge %0d, low for %0d edges (tile %0d beat %0d loading, output tile beat %0d)",
             test_name, resets_started, reset_fall_fraction, edge_count, reset_low_edges,
             current_tile, load_position, out_active ? out_position : -1);
    -> reset_go;
  endtask

  task automatic reset_takes_effect();
    if (reset_run) begin
      expected_tiles.delete();
      current_live = 1'b0;
      live_tiles_since_reset = 0;
      tiles_checked_since_reset = 0;
      if (accepted_beats >= prefix_beats)
        prefix_cleared = 1'b1;
    end
    if (out_active) begin
      cuts++;
      cut_pending = 1'b1;
      $display("run %s: output tile %0d cut by reset after %0d beats", test_name, out_tile, out_position);
    end
    out_active = 1'b0;
  endtask

  // edge process

  always @(posedge clk) begin
    bit in_fire;
    bit out_fire;
    logic sampled_rst_n;

    edge_count++;
    sampled_rst_n = rst_n;

    // in reset: no handshake may be offered (low after edge k+3, through edge 5 of a release)
    if (history[4] === 1'b0 || history[5] === 1'b0) begin
      assert (s_in_ready === 1'b0 && s_out_valid === 1'b0)
      else report($sformatf("in_ready %b out_valid %b before an edge at which the block is in reset",
                            s_in_ready, s_out_valid));
    end
    if (history[3] === 1'b0)
      handshake_defined = 1'b1;
    if (history[4] === 1'b0)
      reset_acted = 1'b1;

    // first edge after a release at which in_ready may be high: it must be, and the beat goes in
    if (history[1] === 1'b1 && history[2] === 1'b1 && history[3] === 1'b1 && history[4] === 1'b1
        && history[5] === 1'b1 && history[6] === 1'b0) begin
      releases_checked++;
      assert (s_in_ready === 1'b1 && s_in_valid === 1'b1)
      else report($sformatf("in_ready %b (in_valid %b) at edge 6 after the reset release", s_in_ready, s_in_valid));
      reset_busy = 1'b0;
      if (test_name == "reset_random" && resets_started > 0)
        next_reset_edge = edge_count + longint'(random_range(1500, 5000));
    end

    // output hold while stalled
    if (hold_pending && history[4] === 1'b1 && history[5] === 1'b1) begin
      assert (s_out_valid === 1'b1 && s_out_data === hold_data && s_out_first === hold_first && s_out_last === hold_last)
      else report($sformatf("output changed while stalled: valid %b data %h first %b last %b, held %h first %b last %b",
                            s_out_valid, s_out_data, s_out_first, s_out_last, hold_data, hold_first, hold_last));
    end
    // before the power-up reset has acted the outputs are not defined, so nothing is held yet
    hold_pending = reset_acted && s_out_valid === 1'b1 && s_out_ready === 1'b0;
    hold_data = s_out_data;
    hold_first = s_out_first;
    hold_last = s_out_last;

    // transfers at this edge
    in_fire = s_in_valid === 1'b1 && s_in_ready === 1'b1;
    out_fire = s_out_valid === 1'b1 && s_out_ready === 1'b1;
    if (in_fire) begin
      if (s_in_data !== (offered_lost ? lost_word[lost_accepted]
                         : offered_between ? between_beat[between_accepted] : in_mem[src_index]))
        report($sformatf("bench fault: offered %h, source beat %0d is %h", s_in_data, src_index, in_mem[src_index]));
      accept_beat();
    end
    if (out_fire)
      check_beat();
    if (watched_tile >= 0 && edge_count > watched_edge) begin
      if (s_in_ready === 1'b0)
        watched_low_edges++;
      else
        end_watch();
    end

    if (reset_edge_k >= 0 && edge_count >= reset_edge_k && edge_count <= reset_edge_k + 5) begin
      in_fire_log[int'(edge_count - reset_edge_k)] = in_fire;
      out_fire_log[int'(edge_count - reset_edge_k)] = out_fire;
      if (edge_count == reset_edge_k + 5)
        $display("run %s: transfers in/out at edges k..k+5: %0d%0d%0d%0d%0d%0d / %0d%0d%0d%0d%0d%0d", test_name,
                 in_fire_log[0], in_fire_log[1], in_fire_log[2], in_fire_log[3], in_fire_log[4], in_fire_log[5],
                 out_fire_log[0], out_fire_log[1], out_fire_log[2], out_fire_log[3], out_fire_log[4],
                 out_fire_log[5]);
    end

    // the last lost word must go in at edge k+3, the last normal transfer
    if (lost_active && resets_started == 3 && edge_count == reset_edge_k + 3) begin
      lost_active = 1'b0;
      $display("run %s: %0d configuration words went in before reset 3, the last at edge %0d (k = %0d)", test_name,
               lost_accepted, lost_last_edge, reset_edge_k);
      if (lost_accepted != LOST_WORDS || lost_last_edge != reset_edge_k + 3)
        report($sformatf("%0d of %0d configuration words went in before the reset, the last at edge %0d, not k+3 = %0d",
                         lost_accepted, LOST_WORDS, lost_last_edge, reset_edge_k + 3));
    end

    // rst_n low three edges ago: the block drops everything after this edge
    if (history[3] === 1'b0)
      reset_takes_effect();
    history[6] = history[5];
    history[5] = history[4];
    history[4] = history[3];
    history[3] = history[2];
    history[2] = history[1];
    history[1] = sampled_rst_n;

    if (test_name == "reset_load" && resets_started == 2 && !reset_busy && lost_offered == 0
        && src_index == prefix_beats + 3 * TILE_IN_BEATS && !(s_in_valid === 1'b1 && !in_fire))
      lost_active = 1'b1;

    // Tile 0 still computes here, so a beat that is not a tile start must still go in at once.
    if (test_name == "workload" && between_offered == 0 && src_index == 2 * TILE_IN_BEATS
        && !(s_in_valid === 1'b1 && !in_fire)) begin
      between_active = 1'b1;
      if (total_out_beats != 0)
        report("tile 0 left before tile 1 was loaded");
    end

    if (!reset_busy && reset_due(in_fire, out_fire))
      start_reset();

    // nothing is offered or taken before the power-up reset has acted, since the state is unknown
    if (!reset_acted) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
    end else if (!(s_in_valid === 1'b1 && !in_fire)) begin
      bit offer;
      offered_lost = lost_active && lost_offered < LOST_WORDS;
      offered_between = between_active && between_offered < BETWEEN_BEATS;
      offer = src_index < in_beats && !source_held();
      if (offered_lost) begin
        in_valid <= 1'b1;
        in_data <= lost_word[lost_offered];
        lost_offered++;
      end else if (offered_between) begin
        in_valid <= 1'b1;
        in_data <= between_beat[between_offered];
        between_offered++;
      end else begin
        if (offer && !reset_busy && in_bubble_pct > 0) begin
          if (in_bubble_left > 0) begin
            in_bubble_left--;
            offer = 1'b0;
          end else if (random_range(1, 100) <= in_bubble_pct) begin
            in_bubble_left = random_range(0, in_bubble_max - 1);
            offer = 1'b0;
          end
        end
        in_valid <= offer;
        in_data <= offer ? in_mem[src_index] : {4'hf, 124'd0};
      end
    end

    // output backpressure
    if (!reset_acted) begin
      out_ready <= 1'b0;
    end else if (out_stall_pct > 0) begin
      if (out_stall_left > 0) begin
        out_stall_left--;
        out_ready <= 1'b0;
      end else if (random_range(1, 100) <= out_stall_pct) begin
        out_stall_left = random_range(0, out_stall_max - 1);
        out_ready <= 1'b0;
      end else begin
        out_ready <= 1'b1;
      end
    end else begin
      out_ready <= 1'b1;
    end

    // end of run and watchdog
    if (!finishing && src_index == in_beats && expected_tiles.size() == 0 && !out_active && !reset_busy) begin
      finishing = 1'b1;
      finish_edge = edge_count + 6000;
    end
    if (finishing && edge_count >= finish_edge)
      end_of_run();
    if (edge_count - last_activity_edge > IDLE_LIMIT) begin
      report($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d beats in, %0d tiles out, %0d expected waiting)",
                       IDLE_LIMIT, src_index, in_beats, tiles_checked, expected_tiles.size()));
      finish_run();
    end
    if (edge_count > CYCLE_LIMIT) begin
      report($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (errors >= MAX_ERRORS)
      finish_run();
  end

  // end of run

  task automatic end_of_run();
    $display("run %s: %0d tiles checked (%0d output beats), %0d input beats, %0d resets, %0d releases checked, %0d cut tiles, %0d edges, %0.1f ns",
             test_name, tiles_checked, total_out_beats, accepted_beats, resets_started, releases_checked, cuts, edge_count, $realtime);
    if (tiles_checked == 0)
      report("no tile was checked");
    if (!reset_run && tiles_checked != out_beats / TILE_OUT_BEATS)
      report($sformatf("%0d of %0d tiles came out", tiles_checked, out_beats / TILE_OUT_BEATS));
    if (releases_checked != resets_started + 1)
      report($sformatf("%0d reset releases checked for %0d resets", releases_checked, resets_started + 1));
    if (reset_run) begin
      if (resets_started < resets_planned)
        report($sformatf("only %0d of %0d resets happened", resets_started, resets_planned));
      if (tiles_checked_since_reset == 0)
        report("no tile was checked after the last reset");
      if (!prefix_cleared)
        report("no reset followed the configuration prefix");
    end
    if (test_name == "reset_load" && (lost_accepted != LOST_WORDS || first_tile_since_reset != 3
                                      || tiles_checked_since_reset != plain_tiles - 3))
      report($sformatf("after the last reset %0d tiles were checked, the first tile %0d, with %0d lost words; expected %0d from tile 3 and %0d",
                       tiles_checked_since_reset, first_tile_since_reset, lost_accepted, plain_tiles - 3, LOST_WORDS));
    if (skid_run) begin
      $display("run %s: %0d tile starts waited with the next beat taken, %0d of %0d released one edge after it",
               test_name, long_waits + aligned_tiles, aligned_hits, aligned_tiles);
      if (long_waits < 2 || aligned_hits < 2)
        report($sformatf("%0d long waits and %0d one-edge waits, expected 2 of each", long_waits, aligned_hits));
    end
    if (skid_run && idle_waits != 1)
      report($sformatf("tile %0d did not wait for its buffer with the bus idle", IDLE_TILE));
    if (test_name == "workload" && !between_checked)
      report("the reserved beats between tiles 1 and 2 were not all sent");
    if (test_name == "reset_unload" && (cuts < 2 || firsts_after_cut < 2))
      report($sformatf("%0d cut tiles and %0d tiles after a cut, expected 2 each", cuts, firsts_after_cut));
    if (measure)
      measure_tiles();
    finish_run();
  endtask

  task automatic measure_tiles();
    longint total;
    longint longest = 0;
    int intervals;
    int tile_cycles;
    // the first two tiles fill the buffers, so the steady state starts at the third
    intervals = tile_first_edge.size() - 3;
    if (intervals < 2) begin
      report("too few tiles to measure the tile rate");
      return;
    end
    for (int t = 3; t < tile_first_edge.size(); t++)
      if (tile_first_edge[t] - tile_first_edge[t - 1] > longest)
        longest = tile_first_edge[t] - tile_first_edge[t - 1];
    total = tile_first_edge[tile_first_edge.size() - 1] - tile_first_edge[2];
    tile_cycles = int'((total + longint'(intervals) - 1) / longint'(intervals));
    $display("run %s: steady-state tile intervals over %0d tiles, mean %0d, longest %0d cycles",
             test_name, intervals, tile_cycles, longest);
    $display("FIGURE tile_cycles %0d", tile_cycles);
    if (longest > TILE_CYCLES_LIMIT)
      report($sformatf("a tile took %0d cycles, above %0d", longest, TILE_CYCLES_LIMIT));
  endtask

endmodule
