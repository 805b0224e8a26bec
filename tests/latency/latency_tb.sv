// Read to write-back latency at the SRAM pins, and output beats against the model's workload case
`timescale 1ns / 1ps

module latency_tb;

  parameter int LANES = 2;
  parameter int TILES = 2;

  localparam int LATENCY = 19;
  localparam int LATENCY_LIMIT = 20;
  localparam int TILE_IN_BEATS = 1024;
  localparam int TILE_OUT_BEATS = 672;
  localparam int CASE_IN_BEATS = 16384;
  localparam int CASE_OUT_BEATS = 8192;
  localparam int LOAD_WRITES = 1024;
  localparam int WRITEBACKS = 4096;
  // Reads of one compute: every pass reads all rows of a stripe but rows -1 and 32.
  localparam int COMPUTE_READS = LANES == 2 ? 4 * 32 * (14 * 4 + 2 * 3) : 4 * 32 * (30 * 3 + 2 * 2);
  localparam longint CYCLE_LIMIT = TILES * (LANES == 2 ? 6000 : 10000) + 4000;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;

  initial
    forever #0.5 clk = ~clk;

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

  softshell_dce #(.LANES(LANES)) dut (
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

  // SRAM pins, a0..a3 then b0..b3
  logic [7:0]      sram_ce;
  logic [7:0]      sram_we;
  logic [7:0][7:0] sram_addr;

  assign sram_ce = {dut.buffers.b3.macro.ce_in, dut.buffers.b2.macro.ce_in, dut.buffers.b1.macro.ce_in,
                    dut.buffers.b0.macro.ce_in, dut.buffers.a3.macro.ce_in, dut.buffers.a2.macro.ce_in,
                    dut.buffers.a1.macro.ce_in, dut.buffers.a0.macro.ce_in};
  assign sram_we = {dut.buffers.b3.macro.we_in, dut.buffers.b2.macro.we_in, dut.buffers.b1.macro.we_in,
                    dut.buffers.b0.macro.we_in, dut.buffers.a3.macro.we_in, dut.buffers.a2.macro.we_in,
                    dut.buffers.a1.macro.we_in, dut.buffers.a0.macro.we_in};
  assign sram_addr = {dut.buffers.b3.macro.addr_in, dut.buffers.b2.macro.addr_in, dut.buffers.b1.macro.addr_in,
                      dut.buffers.b0.macro.addr_in, dut.buffers.a3.macro.addr_in, dut.buffers.a2.macro.addr_in,
                      dut.buffers.a1.macro.addr_in, dut.buffers.a0.macro.addr_in};

  // bookkeeping

  longint edge_count = 0;
  int errors = 0;

  task automatic report(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("LATENCY ERROR edge %0d (%0t): %s", edge_count, $time, what);
  endtask

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Each buffer takes 1,024 load writes and then 4,096 write-backs per tile, so the write count
  // tells the phase. Reads are kept by SRAM and address from the start of the compute phase.
  int      buffer_writes [2];
  int      compute_reads [2];
  int      computes_done [2];
  bit      computing [2];
  longint  compute_start [2];
  longint  last_writeback [2];
  longint  last_read [8][256];
  int      latency_min = 1 << 30;
  int      latency_max = -1;
  int      latency_count [int];
  int      writebacks_total = 0;

  // Pins are sampled at the falling edge, so the sample belongs to the next rising edge.
  always @(negedge clk) begin
    longint sampled_edge;
    sampled_edge = edge_count + 1;
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        int x;
        int address;
        x = s / 4;
        address = sram_addr[s];
        if ($isunknown(sram_ce[s]) || (sram_ce[s] && $isunknown({sram_we[s], sram_addr[s]}))) begin
          report($sformatf("SRAM %0d pins unknown: ce %b we %b addr %h", s, sram_ce[s], sram_we[s], sram_addr[s]));
          continue;
        end
        if (!sram_ce[s])
          continue;

        if (sram_we[s] && !computing[x]) begin
          buffer_writes[x]++;
          if (buffer_writes[x] == LOAD_WRITES) begin
            computing[x] = 1'b1;
            compute_start[x] = -1;
            compute_reads[x] = 0;
            buffer_writes[x] = 0;
            for (int t = x * 4; t < x * 4 + 4; t++)
              for (int a = 0; a < 256; a++)
                last_read[t][a] = -1;
          end
        end
        else if (sram_we[s]) begin
          int latency;
          buffer_writes[x]++;
          writebacks_total++;
          if (last_read[s][address] < 0) begin
            report($sformatf("SRAM %0d address %0d written back without a read in this compute", s, address));
          end
          else begin
            latency = int'(sampled_edge - last_read[s][address]);
            latency_count[latency]++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY)
              report($sformatf("SRAM %0d address %0d written back at edge %0d, %0d cycles after its read", s, address,
                            sampled_edge, latency));
            if ((sampled_edge - compute_start[x]) % 2 != 1)
              report($sformatf("SRAM %0d write-back on an even cycle of the compute", s));
          end
          last_writeback[x] = sampled_edge;
          if (buffer_writes[x] == WRITEBACKS) begin
            computing[x] = 1'b0;
            buffer_writes[x] = 0;
            computes_done[x]++;
            if (compute_reads[x] != COMPUTE_READS)
              report($sformatf("buffer %0d: %0d compute reads, expected %0d", x, compute_reads[x], COMPUTE_READS));
            $display("LATENCY buffer %0d compute: first read at edge %0d, last write-back at cycle %0d of it",
                     x, compute_start[x], last_writeback[x] - compute_start[x]);
          end
        end
        else if (computing[x]) begin
          if (compute_start[x] < 0)
            compute_start[x] = sampled_edge;
          if ((sampled_edge - compute_start[x]) % 2 != 0)
            report($sformatf("SRAM %0d read on an odd cycle of the compute", s));
          last_read[s][address] = sampled_edge;
          compute_reads[x]++;
        end
        else if (buffer_writes[x] != 0) begin
          report($sformatf("SRAM %0d read while its buffer is loading", s));
        end
      end
    end
  end

  // case data

  string case_dir = "tests/cases";
  logic [127:0] in_mem [CASE_IN_BEATS];
  logic [63:0] out_mem [CASE_OUT_BEATS];

  // source and sink, both always ready
  int in_index = 0;
  int out_count = 0;
  bit in_taken;

  always @(negedge clk)
    in_taken <= in_valid === 1'b1 && in_ready === 1'b1;

  always @(posedge clk) begin
    #0.1;
    if (in_taken)
      in_index++;
    in_valid = rst_n && in_index < TILES * TILE_IN_BEATS;
    in_data = in_index < TILES * TILE_IN_BEATS ? in_mem[in_index] : '0;
    out_ready = rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      int position;
      position = out_count % TILE_OUT_BEATS;
      if (out_count >= TILES * TILE_OUT_BEATS)
        report("beat after the last tile");
      else if (out_data !== out_mem[out_count] || out_first !== (position == 0)
               || out_last !== (position == TILE_OUT_BEATS - 1))
        report($sformatf("tile %0d beat %0d: data %h first %b last %b, expected %h", out_count / TILE_OUT_BEATS,
                         position, out_data, out_first, out_last, out_mem[out_count]));
      out_count++;
    end
  end

  // run
  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    foreach (in_mem[i]) in_mem[i] = 'x;
    foreach (out_mem[i]) out_mem[i] = 'x;
    $readmemh({case_dir, "/workload.in.hex"}, in_mem);
    $readmemh({case_dir, "/workload.out.hex"}, out_mem);
    if ($isunknown(in_mem[TILES * TILE_IN_BEATS - 1]) || $isunknown(out_mem[TILES * TILE_OUT_BEATS - 1])
        || in_mem[0][127:124] != 4'd1) begin
      $display("LATENCY ERROR cannot read %0d tiles of the workload case from %s", TILES, case_dir);
      $fatal(1, "LATENCY FAIL");
    end

    repeat (4) @(posedge clk);
    #0.6 rst_n = 1'b1;

    wait (out_count == TILES * TILE_OUT_BEATS || edge_count >= CYCLE_LIMIT);
    repeat (100) @(posedge clk);

    if (out_count != TILES * TILE_OUT_BEATS)
      report($sformatf("%0d of %0d beats left by edge %0d", out_count, TILES * TILE_OUT_BEATS, edge_count));
    if (computes_done[0] + computes_done[1] != TILES)
      report($sformatf("%0d computes seen at the SRAM pins, expected %0d", computes_done[0] + computes_done[1], TILES));
    if (writebacks_total != TILES * WRITEBACKS)
      report($sformatf("%0d write-backs, expected %0d", writebacks_total, TILES * WRITEBACKS));
    if (latency_max > LATENCY_LIMIT)
      report($sformatf("latency %0d is above the limit of %0d", latency_max, LATENCY_LIMIT));

    foreach (latency_count[l])
      $display("LATENCY lanes %0d: %0d write-backs at %0d cycles", LANES, latency_count[l], l);
    $display("LATENCY lanes %0d: %0d tiles, %0d write-backs, %0d beats checked, latency %0d to %0d cycles",
             LANES, TILES, writebacks_total, out_count, latency_min, latency_max);
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end
    $display("LATENCY FAIL: %0d errors", errors);
    $fatal(1, "LATENCY FAIL");
  end

endmodule
