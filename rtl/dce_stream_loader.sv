// Input stream loader. Beats enter a two-entry skid buffer whose ready is registered, and the
// head beat is decoded by its kind. Configuration words go to the sequencer's staged set, pixel
// words of a framed tile are written into the loading buffer in raster order, and a tile start
// waits at the head until its buffer is empty (or restarts the tile that is being loaded).
module dce_stream_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         released,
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
  logic [127:0] entry [2];
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         ready_q;
  logic         accept;
  logic         pop;
  logic [1:0]   count_next;

  assign in_ready = ready_q & released;
  assign accept = in_valid & in_ready;

  // The free slot takes in_data every cycle, so only the pointer depends on in_valid.
  always_ff @(posedge clk) begin
    if (count != 2'd2)
      entry[write_pointer] <= in_data;
  end

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      count <= count_next;
      ready_q <= count_next != 2'd2;
      if (accept)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  // head decode
  logic [127:0] head;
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

  assign head = entry[read_pointer];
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
  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile <= 1'b0;
      load_buffer <= 1'b0;
      word_count <= '0;
      last_word <= 1'b0;
    end
    else if (take_start) begin
      in_tile <= 1'b1;
      word_count <= 10'd1;
      last_word <= 1'b0;
    end
    else if (take_pixels) begin
      word_count <= word_count + 10'd1;
      last_word <= word_count == 10'd1022;
      if (last_word) begin
        in_tile <= 1'b0;
        load_buffer <= ~load_buffer;
      end
    end
  end

  // events and write port
  always_ff @(posedge clk) begin
    if (rst) begin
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
    write_data <= head[123:0];
  end

endmodule
