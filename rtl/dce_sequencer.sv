// Buffer life cycle, compute schedule and configuration. Each buffer steps through EMPTY, LOADING,
// FULL, COMPUTE, DONE and UNLOAD, and compute and unload take the buffers in strict A/B order.
// During compute a read side and a write side walk passes, stripes and word columns, and every
// SRAM command is registered here three cycles before its SRAM samples it. Configuration words
// are staged, and a buffer takes a snapshot of the staged set when its tile starts.
module dce_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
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
  output logic [LANES-1:0]      table_load,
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
    if (rst) begin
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
  logic [4:0] lead;
  logic       read_slot;
  logic       write_slot;
  logic       reading;
  logic       writing;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      active_buffer <= 1'b0;
      lead <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end
    else begin
      if (start_compute) begin
        busy <= 1'b1;
        active_buffer <= compute_pointer;
        lead <= '0;
        read_slot <= 1'b1;
        write_slot <= 1'b0;
      end
      else begin
        if (finish)
          busy <= 1'b0;
        if (lead != 5'd31)
          lead <= lead + 5'd1;
        read_slot <= ~read_slot;
        write_slot <= ~write_slot;
      end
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
    if (rst) begin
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
    if (rst)
      finish <= 1'b0;
    else
      finish <= writing & ~write_slot & write_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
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
    if (rst) begin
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
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      table_load <= '0;
    end
    else begin
      lane_enable <= {LANES{busy | start_compute}};
      table_load <= {LANES{busy & ~start_compute & (lead == LEAD_TABLE)}};
    end
  end

  // configuration staging and snapshots
  logic [255:0] staged_table;
  logic [7:0]   staged_ratio;
  logic [3:0]   staged_shift;
  logic [1:0][255:0] snapshot_table;
  logic [1:0][7:0]   snapshot_ratio;
  logic [1:0][3:0]   snapshot_shift;
  logic [255:0] default_table;

  always_comb begin
    for (int i = 0; i < 32; i++)
      default_table[8*i +: 8] = 8'(255 - 8 * i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_table <= default_table;
      staged_ratio <= 8'd26;
      staged_shift <= 4'd2;
    end
    else if (config_valid) begin
      if (config_address[3:2] == 2'b00)
        staged_table[64*config_address[1:0] +: 64] <= config_data;
      if (config_address == 4'd4) begin
        staged_ratio <= config_data[7:0];
        staged_shift <= config_data[11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        snapshot_table[i] <= default_table;
        snapshot_ratio[i] <= 8'd26;
        snapshot_shift[i] <= 4'd2;
      end
      else if (tile_start && tile_buffer == 1'(i)) begin
        snapshot_table[i] <= staged_table;
        snapshot_ratio[i] <= staged_ratio;
        snapshot_shift[i] <= staged_shift;
      end
    end
  end

  assign table_out = snapshot_table[active_buffer];
  assign ratio_out = snapshot_ratio[active_buffer];
  assign shift_out = snapshot_shift[active_buffer];

endmodule
