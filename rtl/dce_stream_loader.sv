// Input stream loader. Beats enter a two-entry skid buffer whose ready is registered, and the
// head beat is decoded in place by its kind. Configuration words go to the sequencer's staged set, pixel
// words of a framed tile are written into the loading buffer in raster order, and a tile start
// waits at the head until its buffer is empty (or restarts the tile that is being loaded).
module dce_stream_loader (
  input  logic         clk,
  input  logic [4:0]   rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   buffer_empty,
  output logic         config_valid,
  output logic [3:0]   config_address,
  output logic [63:0]  config_data,
  output logic         tile_start,
  output logic         tile_complete,
  output logic         tile_buffer,
  output logic         write_valid,
  output logic         write_buffer,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [123:0] write_data
);

  localparam logic [3:0] KIND_PIXELS = 4'd0;
  localparam logic [3:0] KIND_TILE_START = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;

  // skid buffer
  // The head entry is decoded where it sits and the spare refills it, so no read pointer fans
  // out over the beat. The count is held once for the control and once per group of eight bits
  // of the two entries.
  localparam int GROUP = 8;
  localparam int COPIES = (128 + GROUP - 1) / GROUP;

  logic [127:0]            head;
  logic [127:0]            spare;
  logic [1:0]              count;
  logic [COPIES-1:0][1:0]  entry_count;
  logic                    ready_q;
  logic                    accept;
  logic                    pop;
  logic [1:0]              count_next;

  // The input gate has a reset copy of its own, because it is on the port's path.
  assign in_ready = ready_q & ~rst[4];
  assign accept = in_valid & in_ready;

  // An empty slot takes in_data every cycle, so only the count depends on in_valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      logic [1:0] held;
      held = entry_count[i / GROUP];
      if (held == 2'd0 || (held == 2'd1 && pop))
        head[i] <= in_data[i];
      else if (held == 2'd2 && pop)
        head[i] <= spare[i];
      if (held != 2'd2)
        spare[i] <= in_data[i];
    end
  end

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst[0]) begin
      count <= '0;
      ready_q <= 1'b0;
    end
    else begin
      count <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (rst[2 + c % 2])
        entry_count[c] <= '0;
      else
        entry_count[c] <= count_next;
    end
  end

  // head decode
  logic         head_valid;
  logic [3:0]   kind;
  logic         is_pixels;
  logic         is_start;
  logic         is_config;
  logic         in_tile;
  logic         load_buffer;
  logic [9:0]   word_count;
  logic         last_word;
  logic         start_allowed;
  logic         take_start;
  logic         take_pixels;
  logic [9:0]   word_index;

  assign head_valid = count != 2'd0;
  assign kind = head[127:124];
  assign is_pixels = kind == KIND_PIXELS;
  assign is_start = kind == KIND_TILE_START;
  assign is_config = kind == KIND_CONFIG;

  assign start_allowed = in_tile | buffer_empty[load_buffer];
  assign take_start = head_valid & is_start & start_allowed;
  assign take_pixels = head_valid & is_pixels & in_tile;
  assign pop = head_valid & (~is_start | start_allowed);
  assign word_index = is_start ? 10'd0 : word_count;

  // framing
  // The word count restarts at each tile start and is read only inside a tile, so it has no reset.
  always_ff @(posedge clk) begin
    if (rst[1]) begin
      in_tile <= 1'b0;
      load_buffer <= 1'b0;
    end
    else if (take_start) begin
      in_tile <= 1'b1;
    end
    else if (take_pixels && last_word) begin
      in_tile <= 1'b0;
      load_buffer <= ~load_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      word_count <= 10'd1;
      last_word <= 1'b0;
    end
    else if (take_pixels) begin
      word_count <= word_count + 10'd1;
      last_word <= word_count == 10'd1022;
    end
  end

  // events and write port
  always_ff @(posedge clk) begin
    if (rst[1]) begin
      config_valid <= 1'b0;
      tile_start <= 1'b0;
      tile_complete <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      config_valid <= head_valid & is_config;
      tile_start <= take_start;
      tile_complete <= take_pixels & last_word;
      write_valid <= take_start | take_pixels;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= head[123:120];
    config_data <= head[63:0];
    tile_buffer <= load_buffer;
    write_buffer <= load_buffer;
    write_bank <= word_index[6:5];
    write_address <= {word_index[9:7], word_index[4:0]};
  end

  // write data, loaded with write_valid
  logic write_load;

  assign write_load = take_start | take_pixels | rst[1];

  always_ff @(posedge clk) begin
    if (write_load)
      write_data <= head[123:0];
  end

  // Wherever write_valid is set, write_data must equal what a load at the previous edge would have given.
  write_held: assert property (@(posedge clk) disable iff (rst[1])
    write_valid |-> write_data === $past(head[123:0]))
    else $error("write_data held at a write");

endmodule
