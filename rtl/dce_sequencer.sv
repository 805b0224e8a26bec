// Buffer life cycle, compute schedule and configuration. Each buffer steps through EMPTY, LOADING,
// FULL, COMPUTE, DONE and UNLOAD, and compute and unload take the buffers in strict A/B order.
// During compute a read side and a write side walk passes, stripes and word columns, and every
// SRAM command is registered here three cycles before its SRAM samples it. Configuration words
// are staged, and a buffer takes a snapshot of the staged set when its tile starts.
module dce_sequencer #(
  parameter int LANES = 2,
  parameter int LOAD_COPIES = 1,
  parameter int RESETS = 21
) (
  input  logic                  clk,
  input  logic [RESETS-1:0]     rst,
  input  logic                  config_valid,
  input  logic [3:0]            config_address,
  input  logic [63:0]           config_data,
  input  logic                  tile_start,
  input  logic                  tile_complete,
  input  logic                  tile_buffer,
  output logic [1:0]            buffer_empty,
  output logic                  unload_start,
  output logic                  unload_buffer,
  input  logic                  unload_done,
  output logic [3:0]            compute_enable,
  output logic [3:0]            compute_write,
  output logic [3:0][7:0]       compute_address,
  output logic                  compute_buffer,
  output logic                  gather_step,
  output logic [1:0]            gather_rotation,
  output logic                  gather_column_first,
  output logic                  gather_column_last,
  output logic                  gather_stripe_first,
  output logic                  gather_stripe_last,
  output logic [LANES-1:0]      lane_enable,
  output logic [LANES-1:0][LOAD_COPIES-1:0] table_load,
  output logic [255:0]          table_out,
  output logic [7:0]            ratio_out,
  output logic [3:0]            shift_out
);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] FULL = 3'd2;
  localparam logic [2:0] COMPUTE = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  localparam logic [2:0] UNLOAD = 3'd5;

  localparam logic signed [6:0] FIRST_TOP = -7'sd1;
  localparam logic signed [6:0] LAST_TOP = 7'(31 - LANES);
  localparam logic signed [6:0] TOP_STEP = 7'(LANES);

  // lead-in counts from the compute start: 2 loads the lane tables, 3 opens the read side
  // (first read sampled 4 cycles after the start edge), 22 opens the write side, so the
  // write of a word reaches its SRAM exactly 19 cycles after its read.
  localparam logic [4:0] LEAD_TABLE = 5'd2;
  localparam logic [4:0] LEAD_READ = 5'd3;
  localparam logic [4:0] LEAD_WRITE = 5'd22;

  // buffer states
  logic [1:0][2:0] state;
  logic [1:0][2:0] state_next;
  logic            compute_pointer;
  logic            unload_pointer;
  logic            unloading;
  logic            busy;
  logic            active_buffer;
  logic            start_compute;
  logic            finish;
  logic            unload_go;

  assign unload_go = ~unloading & (state[unload_pointer] == DONE);
  assign start_compute = (~busy | finish) & (state[compute_pointer] == FULL);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      state_next[i] = state[i];
      if (tile_start && tile_buffer == 1'(i))
        state_next[i] = LOADING;
      if (tile_complete && tile_buffer == 1'(i))
        state_next[i] = FULL;
      if (start_compute && compute_pointer == 1'(i))
        state_next[i] = COMPUTE;
      if (finish && active_buffer == 1'(i))
        state_next[i] = DONE;
      if (unload_go && unload_pointer == 1'(i))
        state_next[i] = UNLOAD;
      if (unload_done && unload_buffer == 1'(i))
        state_next[i] = EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      state <= {EMPTY, EMPTY};
      buffer_empty <= 2'b11;
      compute_pointer <= 1'b0;
      unload_pointer <= 1'b0;
      unloading <= 1'b0;
      unload_start <= 1'b0;
      unload_buffer <= 1'b0;
    end
    else begin
      state <= state_next;
      buffer_empty[0] <= state_next[0] == EMPTY;
      buffer_empty[1] <= state_next[1] == EMPTY;
      unload_start <= unload_go;
      if (start_compute)
        compute_pointer <= ~compute_pointer;
      if (unload_go) begin
        unloading <= 1'b1;
        unload_buffer <= unload_pointer;
        unload_pointer <= ~unload_pointer;
      end
      else if (unload_done) begin
        unloading <= 1'b0;
      end
    end
  end

  // compute lead-in
  // Only busy needs a reset here: the lead count and slots restart at each compute start and
  // are read only while busy.
  logic [4:0] lead;
  logic       read_slot;
  logic       write_slot;
  logic       reading;
  logic       writing;

  always_ff @(posedge clk) begin
    if (rst[1])
      busy <= 1'b0;
    else if (start_compute)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_compute) begin
      active_buffer <= compute_pointer;
      lead <= '0;
      read_slot <= 1'b1;
      write_slot <= 1'b0;
    end
    else begin
      if (lead != 5'd31)
        lead <= lead + 5'd1;
      read_slot <= ~read_slot;
      write_slot <= ~write_slot;
    end
  end

  // read side
  // The counters wrap to their first values after the last step, so a new tile needs no clear.
  // Registered end flags keep the step logic to a few gates.
  logic [4:0]        read_column;
  logic signed [6:0] read_top;
  logic [1:0]        read_pass;
  logic              read_column_last;
  logic              read_top_last;
  logic              read_pass_last;
  logic              read_turn;
  logic              read_end;

  assign read_turn = reading & read_slot;
  assign read_end = read_pass_last & read_top_last & read_column_last;

  always_ff @(posedge clk) begin
    if (rst[2]) begin
      reading <= 1'b0;
      read_column <= '0;
      read_top <= FIRST_TOP;
      read_pass <= '0;
      read_column_last <= 1'b0;
      read_top_last <= 1'b0;
      read_pass_last <= 1'b0;
    end
    else if (busy && lead == LEAD_READ) begin
      reading <= 1'b1;
    end
    else if (read_turn) begin
      read_column <= read_column + 5'd1;
      read_column_last <= read_column == 5'd30;
      if (read_column_last) begin
        if (read_top_last) begin
          read_top <= FIRST_TOP;
          read_top_last <= 1'b0;
          read_pass <= read_pass + 2'd1;
          read_pass_last <= read_pass == 2'd2;
        end
        else begin
          read_top <= read_top + TOP_STEP;
          read_top_last <= read_top == LAST_TOP - TOP_STEP;
        end
      end
      if (read_end)
        reading <= 1'b0;
    end
  end

  // write side
  logic [4:0]        write_column;
  logic signed [6:0] write_top;
  logic [1:0]        write_pass;
  logic              write_column_last;
  logic              write_top_last;
  logic              write_pass_last;
  logic              write_turn;
  logic              write_end;

  assign write_turn = writing & write_slot;
  assign write_end = write_pass_last & write_top_last & write_column_last;

  // The end flags settle a cycle before the last write turn, so finish comes from a register.
  always_ff @(posedge clk) begin
    if (rst[3])
      finish <= 1'b0;
    else
      finish <= writing & ~write_slot & write_end;
  end

  always_ff @(posedge clk) begin
    if (rst[3]) begin
      writing <= 1'b0;
      write_column <= '0;
      write_top <= FIRST_TOP;
      write_pass <= '0;
      write_column_last <= 1'b0;
      write_top_last <= 1'b0;
      write_pass_last <= 1'b0;
    end
    else if (busy && lead == LEAD_WRITE) begin
      writing <= 1'b1;
    end
    else if (write_turn) begin
      write_column <= write_column + 5'd1;
      write_column_last <= write_column == 5'd30;
      if (write_column_last) begin
        if (write_top_last) begin
          write_top <= FIRST_TOP;
          write_top_last <= 1'b0;
          write_pass <= write_pass + 2'd1;
          write_pass_last <= write_pass == 2'd2;
        end
        else begin
          write_top <= write_top + TOP_STEP;
          write_top_last <= write_top == LAST_TOP - TOP_STEP;
        end
      end
      if (write_end)
        writing <= 1'b0;
    end
  end

  // bank commands
  logic [3:0]             read_present;
  logic [3:0]             write_select;
  logic [3:0][7:0]        read_address;
  logic [3:0][7:0]        write_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0]        read_offset;
      logic [1:0]        write_offset;
      logic signed [6:0] read_row;
      logic signed [6:0] write_row;
      read_offset = 2'(b) - read_top[1:0];
      write_offset = 2'(b) - write_top[1:0];
      read_row = read_top + 7'(read_offset);
      write_row = write_top + 7'(write_offset);
      read_present[b] = (int'(read_offset) <= LANES + 1) && (read_row >= 0) && (read_row <= 31);
      write_select[b] = (write_offset != 2'd0) && (int'(write_offset) <= LANES);
      read_address[b] = {read_row[4:2], read_column};
      write_address[b] = {write_row[4:2], write_column};
    end
  end

  always_ff @(posedge clk) begin
    if (rst[1]) begin
      compute_enable <= '0;
      compute_write <= '0;
      gather_step <= 1'b0;
    end
    else begin
      compute_enable <= (read_turn ? read_present : 4'b0000) | (write_turn ? write_select : 4'b0000);
      compute_write <= write_turn ? write_select : 4'b0000;
      gather_step <= read_turn;
    end
  end

  always_ff @(posedge clk) begin
    compute_address <= write_turn ? write_address : read_address;
    compute_buffer <= active_buffer;
    if (read_turn) begin
      gather_rotation <= read_top[1:0];
      gather_column_first <= read_column == 5'd0;
      gather_column_last <= read_column_last;
      gather_stripe_first <= read_top == FIRST_TOP;
      gather_stripe_last <= read_top_last;
    end
  end

  // lane control
  // Each lane takes its table load in several copies, one per group of its configuration
  // registers. The copies come from six branch registers set a cycle earlier, when the lead
  // count is one short of LEAD_TABLE. The lanes load only after a compute start, so none of
  // these registers needs a reset.
  localparam int LOAD_BRANCHES = 6;

  logic [LOAD_BRANCHES-1:0] load_branch;

  always_ff @(posedge clk) begin
    lane_enable <= {LANES{busy | start_compute}};
    load_branch <= {LOAD_BRANCHES{busy & (lead == LEAD_TABLE - 5'd1)}};
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < LOAD_COPIES; c++)
        table_load[l][c] <= load_branch[(l * LOAD_COPIES + c) % LOAD_BRANCHES];
  end

  // configuration staging and snapshots
  // The staged set is reset in groups of 16 bits, one reset copy each. The snapshots need no
  // reset, because a buffer is computed only after a tile start has copied the staged set.
  localparam int CONFIG_BITS = 256 + 8 + 4;
  localparam int CONFIG_GROUP = 16;

  logic [CONFIG_BITS-1:0]      default_config;
  logic [CONFIG_BITS-1:0]      staged;
  logic [CONFIG_BITS-1:0]      staged_write;
  logic [1:0][CONFIG_BITS-1:0] snapshot;
  logic [CONFIG_BITS-1:0]      config_word;

  always_comb begin
    for (int i = 0; i < 32; i++)
      default_config[8*i +: 8] = 8'(255 - 8 * i);
    default_config[263:256] = 8'd26;
    default_config[267:264] = 4'd2;
  end

  always_comb begin
    config_word = {config_data[11:0], {4{config_data}}};
    for (int a = 0; a < 4; a++)
      staged_write[64*a +: 64] = {64{config_valid && config_address == 4'(a)}};
    staged_write[267:256] = {12{config_valid && config_address == 4'd4}};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONFIG_BITS; i++) begin
      if (rst[4 + i / CONFIG_GROUP])
        staged[i] <= default_config[i];
      else if (staged_write[i])
        staged[i] <= config_word[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++)
      if (tile_start && tile_buffer == 1'(x))
        snapshot[x] <= staged;
  end

  // table choice
  // The choice follows the active buffer two cycles late, still two cycles before the lanes
  // load, with one select copy per seven bits.
  localparam int SELECT_GROUP = 7;
  localparam int SELECT_COPIES = (CONFIG_BITS + SELECT_GROUP - 1) / SELECT_GROUP;
  localparam int SELECT_BRANCHES = 4;

  logic [SELECT_BRANCHES-1:0]   select_branch;
  logic [SELECT_COPIES-1:0]     table_select;
  logic [CONFIG_BITS-1:0]       table_config;

  always_ff @(posedge clk) begin
    select_branch <= {SELECT_BRANCHES{active_buffer}};
    for (int c = 0; c < SELECT_COPIES; c++)
      table_select[c] <= select_branch[c % SELECT_BRANCHES];
  end

  always_comb begin
    for (int i = 0; i < CONFIG_BITS; i++)
      table_config[i] = table_select[i / SELECT_GROUP] ? snapshot[1][i] : snapshot[0][i];
  end

  assign table_out = table_config[255:0];
  assign ratio_out = table_config[263:256];
  assign shift_out = table_config[267:264];

endmodule
