// The two ping-pong tile buffers, A (a0..a3) and B (b0..b3), one SRAM per row modulo four. Each
// of the loader, the compute schedule and the packer sends its commands through a transport
// register, and the register stage next to each SRAM takes the one command aimed at that SRAM.
// Buffer states keep the three sources on different buffers. Read data is registered after the
// A/B mux of each bank, once for compute and once for the packer. The data registers load only when
// their value is used: write data before each write, compute read data whenever the window gather
// takes it, and pack read data when a pack read returns.
module dce_tile_buffers #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic [4:0]             rst,
  input  logic [3:0]             compute_enable,
  input  logic [3:0]             compute_write,
  input  logic [3:0][7:0]        compute_address,
  input  logic                   compute_buffer,
  input  logic                   compute_step,
  input  logic [LANES-1:0][123:0] writeback_word,
  output logic [3:0][123:0]      compute_data,
  input  logic                   load_valid,
  input  logic                   load_buffer,
  input  logic [1:0]             load_bank,
  input  logic [7:0]             load_address,
  input  logic [123:0]           load_data,
  input  logic                   pack_valid,
  input  logic                   pack_buffer,
  input  logic [1:0]             pack_bank,
  input  logic [7:0]             pack_address,
  output logic [3:0][63:0]       pack_data
);

  localparam int GROUP = 6;
  localparam int LOAD_COPIES = (124 + GROUP - 1) / GROUP;
  localparam int COMPUTE_COPIES = (124 + GROUP - 1) / GROUP;
  localparam int PACK_COPIES = (64 + GROUP - 1) / GROUP;

  // transport stage, decoded per SRAM (index 0 is buffer A, 1 is buffer B)
  // Each SRAM's load hit has one copy per group of data bits for the write data choice.
  logic [1:0][3:0] load_hit;
  logic [1:0][3:0][LOAD_COPIES-1:0] load_select;
  logic [1:0][3:0] compute_hit;
  logic [1:0][3:0] pack_hit;
  logic [3:0]      compute_write_q;
  logic [3:0][7:0] compute_address_q;
  logic [7:0]      load_address_q;
  logic [123:0]    load_data_q;
  logic [7:0]      pack_address_q;
  logic            compute_buffer_q;
  logic            pack_buffer_q;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        if (rst[2 * x + b / 2]) begin
          load_hit[x][b] <= 1'b0;
          compute_hit[x][b] <= 1'b0;
          pack_hit[x][b] <= 1'b0;
        end
        else begin
          load_hit[x][b] <= load_valid & (load_buffer == 1'(x)) & (load_bank == 2'(b));
          compute_hit[x][b] <= compute_enable[b] & (compute_buffer == 1'(x));
          pack_hit[x][b] <= pack_valid & (pack_buffer == 1'(x)) & (pack_bank == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        load_select[x][b] <= {LOAD_COPIES{load_valid & (load_buffer == 1'(x)) & (load_bank == 2'(b))}};
  end

  // Load data is used only behind a load hit, which follows load_valid by one edge.
  logic load_data_load;

  assign load_data_load = load_valid | rst[0];

  always_ff @(posedge clk) begin
    if (load_data_load)
      load_data_q <= load_data;
  end

  always_ff @(posedge clk) begin
    compute_write_q <= compute_write;
    compute_address_q <= compute_address;
    load_address_q <= load_address;
    pack_address_q <= pack_address;
    compute_buffer_q <= compute_buffer;
    pack_buffer_q <= pack_buffer;
  end

  // SRAM pin registers and macros
  logic [1:0][3:0]          sram_enable;
  logic [1:0][3:0]          sram_write;
  logic [1:0][3:0][7:0]     sram_address;
  logic [1:0][3:0][123:0]   sram_data;
  logic [1:0][3:0][123:0]   sram_data_next;
  logic [1:0][3:0]          sram_data_load;
  logic [1:0][3:0][127:0]   sram_read;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        if (rst[2 * x + b / 2]) begin
          sram_enable[x][b] <= 1'b0;
          sram_write[x][b] <= 1'b0;
        end
        else begin
          sram_enable[x][b] <= load_hit[x][b] | compute_hit[x][b] | pack_hit[x][b];
          sram_write[x][b] <= load_hit[x][b] | (compute_hit[x][b] & compute_write_q[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        if (load_hit[x][b])
          sram_address[x][b] <= load_address_q;
        else if (compute_hit[x][b])
          sram_address[x][b] <= compute_address_q[b];
        else
          sram_address[x][b] <= pack_address_q;
      end
    end
  end

  // write data, loaded at the edge where the write enable rises
  // The load enable is the next value of sram_write, opened by reset like every gated register.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        sram_data_load[x][b] = rst[2 * x + b / 2] | load_hit[x][b] | (compute_hit[x][b] & compute_write_q[b]);
        for (int i = 0; i < 124; i++)
          sram_data_next[x][b][i] = load_select[x][b][i / GROUP] ? load_data_q[i] : writeback_word[b % LANES][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        if (sram_data_load[x][b])
          sram_data[x][b] <= sram_data_next[x][b];
  end

  dce_sram a0 (.clk(clk), .ce(sram_enable[0][0]), .we(sram_write[0][0]), .addr(sram_address[0][0]), .wdata({4'b0000, sram_data[0][0]}), .rdata(sram_read[0][0]));
  dce_sram a1 (.clk(clk), .ce(sram_enable[0][1]), .we(sram_write[0][1]), .addr(sram_address[0][1]), .wdata({4'b0000, sram_data[0][1]}), .rdata(sram_read[0][1]));
  dce_sram a2 (.clk(clk), .ce(sram_enable[0][2]), .we(sram_write[0][2]), .addr(sram_address[0][2]), .wdata({4'b0000, sram_data[0][2]}), .rdata(sram_read[0][2]));
  dce_sram a3 (.clk(clk), .ce(sram_enable[0][3]), .we(sram_write[0][3]), .addr(sram_address[0][3]), .wdata({4'b0000, sram_data[0][3]}), .rdata(sram_read[0][3]));
  dce_sram b0 (.clk(clk), .ce(sram_enable[1][0]), .we(sram_write[1][0]), .addr(sram_address[1][0]), .wdata({4'b0000, sram_data[1][0]}), .rdata(sram_read[1][0]));
  dce_sram b1 (.clk(clk), .ce(sram_enable[1][1]), .we(sram_write[1][1]), .addr(sram_address[1][1]), .wdata({4'b0000, sram_data[1][1]}), .rdata(sram_read[1][1]));
  dce_sram b2 (.clk(clk), .ce(sram_enable[1][2]), .we(sram_write[1][2]), .addr(sram_address[1][2]), .wdata({4'b0000, sram_data[1][2]}), .rdata(sram_read[1][2]));
  dce_sram b3 (.clk(clk), .ce(sram_enable[1][3]), .we(sram_write[1][3]), .addr(sram_address[1][3]), .wdata({4'b0000, sram_data[1][3]}), .rdata(sram_read[1][3]));

  // read data after the A/B mux
  // The buffer tag follows each read to the cycle its data appears, two compute tags and one
  // pack tag per bank, and one select copy per group of data bits.
  logic [3:0][1:0]                   compute_tag;
  logic [3:0]                        pack_tag;
  logic [3:0][COMPUTE_COPIES-1:0]    compute_select;
  logic [3:0][PACK_COPIES-1:0]       pack_select;
  logic [1:0][3:0][63:0]             sram_pair;

  always_ff @(posedge clk) begin
    compute_tag <= {8{compute_buffer_q}};
    pack_tag <= {4{pack_buffer_q}};
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < COMPUTE_COPIES; c++)
        compute_select[b][c] <= compute_tag[b][c % 2];
      pack_select[b] <= {PACK_COPIES{pack_tag[b]}};
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++)
      for (int b = 0; b < 4; b++)
        sram_pair[x][b] = {sram_read[x][b][123:92], sram_read[x][b][61:30]};
  end

  // read data loads
  // The gather takes compute data at each step, four edges after the sequencer's step, and two
  // cycles later for the odd pixel's right neighbor. It takes every bank at both, also where a
  // bank was not read (rows -1 and 32, and past the last word), so the enable follows the step
  // and not the reads. Pack data loads when a pack read returns, three edges after its hit.
  logic [4:0]      read_step;
  logic [1:0][3:0] pack_return;
  logic [3:0]      compute_load;
  logic [3:0]      pack_load;

  // The step and return flags take a reset leaf of their own, since the bank leaves are near their
  // fanout limit.
  always_ff @(posedge clk) begin
    if (rst[4]) begin
      read_step <= '0;
      pack_return <= '0;
    end
    else begin
      read_step <= {read_step[3:0], compute_step};
      for (int b = 0; b < 4; b++)
        pack_return[0][b] <= pack_hit[0][b] | pack_hit[1][b];
      pack_return[1] <= pack_return[0];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      compute_load[b] = rst[b / 2] | read_step[2] | read_step[4];
      pack_load[b] = rst[b / 2] | pack_return[1][b];
    end
  end

  logic [3:0][123:0] compute_data_next;
  logic [3:0][63:0]  pack_data_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 124; i++)
        compute_data_next[b][i] = compute_select[b][i / GROUP] ? sram_read[1][b][i] : sram_read[0][b][i];
      for (int i = 0; i < 64; i++)
        pack_data_next[b][i] = pack_select[b][i / GROUP] ? sram_pair[1][b][i] : sram_pair[0][b][i];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (compute_load[b])
        compute_data[b] <= compute_data_next[b];
      if (pack_load[b])
        pack_data[b] <= pack_data_next[b];
    end
  end

  // held registers against loading in every cycle
  // Wherever a held register is used, it must equal what a load at the previous edge would have
  // given. Compute data is used at the gather's step and two cycles later, pack data in the
  // packer's collect stage, write data when its SRAM writes and load data behind a load hit.
  // The step and return flags between a step or pack read and its load are cleared by reset, and
  // the gather and packer are reset with them, so an attempt is dropped when a leaf that clears
  // one of those flags was high at an edge inside its window. A reset shorter than the window
  // would otherwise leave attempts that check a load which rightly never came.
  for (genvar b = 0; b < 4; b++) begin : g_read_check
    compute_held: assert property (@(posedge clk) disable iff (rst[b / 2])
      (($past(compute_step, 4) & ~($past(rst[4], 2) | $past(rst[4], 3) | $past(rst[4], 4)))
        | ($past(compute_step, 6) & ~($past(rst[4], 2) | $past(rst[4], 3) | $past(rst[4], 4)
          | $past(rst[4], 5) | $past(rst[4], 6))))
      |-> compute_data[b] === $past(compute_data_next[b]))
      else $error("compute_data[%0d] held where the gather takes it", b);

    pack_held: assert property (@(posedge clk) disable iff (rst[b / 2])
      ($past(pack_valid & (pack_bank == 2'(b)), 4)
        & ~($past(rst[b / 2], 4) | $past(rst[2 + b / 2], 4) | $past(rst[4], 3) | $past(rst[4], 2)))
      |-> pack_data[b] === $past(pack_data_next[b]))
      else $error("pack_data[%0d] held where the packer collects it", b);
  end

  for (genvar x = 0; x < 2; x++) begin : g_write_check
    for (genvar b = 0; b < 4; b++) begin : g_bank
      write_held: assert property (@(posedge clk) disable iff (rst[2 * x + b / 2])
        (sram_enable[x][b] & sram_write[x][b]) |-> sram_data[x][b] === $past(sram_data_next[x][b]))
        else $error("sram_data[%0d][%0d] held at a write", x, b);
    end
  end

  load_held: assert property (@(posedge clk) disable iff (rst[0])
    (|load_hit) |-> load_data_q === $past(load_data))
    else $error("load_data_q held behind a load hit");

endmodule
