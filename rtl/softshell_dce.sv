// Softshell-DCE depth completion engine, top level
module softshell_dce #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // reset synchronizer and tree, leaves by unit
  localparam int LOADER_RESETS = 5;
  localparam int PACKER_RESETS = 3;
  localparam int BUFFER_RESETS = 4;
  localparam int GATHER_RESETS = 1;
  localparam int SEQUENCER_RESETS = 21;
  localparam int LOADER_LEAF = 0;
  localparam int PACKER_LEAF = LOADER_LEAF + LOADER_RESETS;
  localparam int BUFFER_LEAF = PACKER_LEAF + PACKER_RESETS;
  localparam int GATHER_LEAF = BUFFER_LEAF + BUFFER_RESETS;
  localparam int SEQUENCER_LEAF = GATHER_LEAF + GATHER_RESETS;
  localparam int LANE_LEAF = SEQUENCER_LEAF + SEQUENCER_RESETS;
  localparam int READ_LEAF = LANE_LEAF + LANES;
  localparam int LEAVES = READ_LEAF + 1;

  // table load copies per lane, one per six configuration registers
  localparam int LOAD_COPIES = 54;

  logic              released;
  logic [LEAVES-1:0] reset_leaf;

  dce_reset_sync reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .released (released)
  );

  dce_reset_tree #(.LEAVES(LEAVES)) reset_tree (
    .clk      (clk),
    .released (released),
    .reset    (reset_leaf)
  );

  // loader
  logic [1:0]   buffer_empty;
  logic         config_valid;
  logic [3:0]   config_address;
  logic [63:0]  config_data;
  logic         tile_start;
  logic         tile_complete;
  logic         tile_buffer;
  logic         load_valid;
  logic         load_buffer;
  logic [1:0]   load_bank;
  logic [7:0]   load_address;
  logic [123:0] load_data;

  dce_stream_loader loader (
    .clk            (clk),
    .rst            (reset_leaf[LOADER_LEAF +: LOADER_RESETS]),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .buffer_empty   (buffer_empty),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .tile_start     (tile_start),
    .tile_complete  (tile_complete),
    .tile_buffer    (tile_buffer),
    .write_valid    (load_valid),
    .write_buffer   (load_buffer),
    .write_bank     (load_bank),
    .write_address  (load_address),
    .write_data     (load_data)
  );

  // sequencer
  logic                 unload_start;
  logic                 unload_buffer;
  logic                 unload_done;
  logic [3:0]           compute_enable;
  logic [3:0]           compute_write;
  logic [3:0][7:0]      compute_address;
  logic                 compute_buffer;
  logic                 gather_step;
  logic [1:0]           gather_rotation;
  logic                 gather_column_first;
  logic                 gather_column_last;
  logic                 gather_stripe_first;
  logic                 gather_stripe_last;
  logic [LANES-1:0]     lane_enable;
  logic [LANES-1:0][LOAD_COPIES-1:0] table_load;
  logic [255:0]         table_data;
  logic [7:0]           ratio;
  logic [3:0]           shift;

  dce_sequencer #(
    .LANES       (LANES),
    .LOAD_COPIES (LOAD_COPIES),
    .RESETS      (SEQUENCER_RESETS)
  ) sequencer (
    .clk                 (clk),
    .rst                 (reset_leaf[SEQUENCER_LEAF +: SEQUENCER_RESETS]),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_data         (config_data),
    .tile_start          (tile_start),
    .tile_complete       (tile_complete),
    .tile_buffer         (tile_buffer),
    .buffer_empty        (buffer_empty),
    .unload_start        (unload_start),
    .unload_buffer       (unload_buffer),
    .unload_done         (unload_done),
    .compute_enable      (compute_enable),
    .compute_write       (compute_write),
    .compute_address     (compute_address),
    .compute_buffer      (compute_buffer),
    .gather_step         (gather_step),
    .gather_rotation     (gather_rotation),
    .gather_column_first (gather_column_first),
    .gather_column_last  (gather_column_last),
    .gather_stripe_first (gather_stripe_first),
    .gather_stripe_last  (gather_stripe_last),
    .lane_enable         (lane_enable),
    .table_load          (table_load),
    .table_out           (table_data),
    .ratio_out           (ratio),
    .shift_out           (shift)
  );

  // tile buffers
  logic [LANES-1:0][123:0] writeback_word;
  logic [3:0][123:0]       compute_data;
  logic                    pack_valid;
  logic                    pack_buffer;
  logic [1:0]              pack_bank;
  logic [7:0]              pack_address;
  logic [3:0][63:0]        pack_data;

  dce_tile_buffers #(.LANES(LANES)) buffers (
    .clk             (clk),
    .rst             ({reset_leaf[READ_LEAF], reset_leaf[BUFFER_LEAF +: BUFFER_RESETS]}),
    .compute_enable  (compute_enable),
    .compute_write   (compute_write),
    .compute_address (compute_address),
    .compute_buffer  (compute_buffer),
    .compute_step    (gather_step),
    .writeback_word  (writeback_word),
    .compute_data    (compute_data),
    .load_valid      (load_valid),
    .load_buffer     (load_buffer),
    .load_bank       (load_bank),
    .load_address    (load_address),
    .load_data       (load_data),
    .pack_valid      (pack_valid),
    .pack_buffer     (pack_buffer),
    .pack_bank       (pack_bank),
    .pack_address    (pack_address),
    .pack_data       (pack_data)
  );

  // window gather
  logic [LANES-1:0][61:0] lane_center;
  logic [LANES-1:0][61:0] lane_left;
  logic [LANES-1:0][61:0] lane_right;
  logic [LANES-1:0][61:0] lane_up;
  logic [LANES-1:0][61:0] lane_down;
  logic [LANES-1:0][61:0] lane_result;

  dce_window_gather #(.LANES(LANES)) gather (
    .clk            (clk),
    .rst            (reset_leaf[GATHER_LEAF]),
    .test_enable    (scan_en),
    .read_data      (compute_data),
    .step           (gather_step),
    .rotation       (gather_rotation),
    .column_first   (gather_column_first),
    .column_last    (gather_column_last),
    .stripe_first   (gather_stripe_first),
    .stripe_last    (gather_stripe_last),
    .lane_center    (lane_center),
    .lane_left      (lane_left),
    .lane_right     (lane_right),
    .lane_up        (lane_up),
    .lane_down      (lane_down),
    .lane_result    (lane_result),
    .writeback_word (writeback_word)
  );

  // pixel lanes, each on its own gated clock
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clock;

    dce_clock_gate lane_gate (
      .clk         (clk),
      .enable      (lane_enable[l]),
      .reset       (reset_leaf[LANE_LEAF + l]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    dce_pixel_lane #(.LOAD_COPIES(LOAD_COPIES)) lane (
      .clk        (lane_clock),
      .table_load (table_load[l]),
      .table_in   (table_data),
      .ratio_in   (ratio),
      .shift_in   (shift),
      .center_in  (lane_center[l]),
      .left_in    (lane_left[l]),
      .right_in   (lane_right[l]),
      .up_in      (lane_up[l]),
      .down_in    (lane_down[l]),
      .pixel_out  (lane_result[l])
    );
  end

  // packer
  dce_stream_packer packer (
    .clk           (clk),
    .rst           (reset_leaf[PACKER_LEAF +: PACKER_RESETS]),
    .unload_start  (unload_start),
    .unload_buffer (unload_buffer),
    .unload_done   (unload_done),
    .read_valid    (pack_valid),
    .read_buffer   (pack_buffer),
    .read_bank     (pack_bank),
    .read_address  (pack_address),
    .read_data     (pack_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last)
  );

endmodule
