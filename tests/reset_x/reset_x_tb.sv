// Four-state power-up reset of softshell_dce, then one tile of the workload case
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_EDGES = 8;
  localparam int TILE_IN_BEATS = 1024;
  localparam int TILE_OUT_BEATS = 672;
  localparam int CASE_IN_BEATS = 16384;
  localparam int CASE_OUT_BEATS = 8192;
  localparam longint CYCLE_LIMIT = 20000;
  localparam int MAX_REPORTS = 20;

  // Edge k = 1 is the first edge that samples rst_n low. The interface specification defines
  // in_ready and out_valid after edge k+3 and the other control outputs after edge k+4, when
  // the reset leaves also clear the SRAM pin registers. Valid bits without a reset of their own
  // follow a reset register one or two edges later, so they are watched from edge k+6, while
  // rst_n is still low.
  localparam longint HANDSHAKE_FROM = 4;
  localparam longint CONTROL_FROM = 5;
  localparam longint SRAM_FROM = 5;
  localparam longint VALID_FROM = 7;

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

  // case data

  string case_dir = "tests/cases";
  logic [127:0] in_mem [CASE_IN_BEATS];
  logic [63:0] out_mem [CASE_OUT_BEATS];

  // bookkeeping

  longint edge_count = 0;
  int errors = 0;
  int watched_checks = 0;
  bit unknown_seen [string];

  task automatic report(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("RESET_X ERROR edge %0d (%0t): %s", edge_count, $time, what);
  endtask

  // Each signal is reported at its first unknown edge only, then counted.
  task automatic unknown(string name);
    if (!unknown_seen.exists(name)) begin
      unknown_seen[name] = 1'b1;
      report({name, " is unknown"});
    end
    else begin
      errors++;
    end
  endtask

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ports
  always @(negedge clk) begin
    if (edge_count >= HANDSHAKE_FROM) begin
      if ($isunknown(in_ready)) unknown("in_ready");
      if ($isunknown(out_valid)) unknown("out_valid");
    end
    if (edge_count >= CONTROL_FROM) begin
      if ($isunknown(out_first)) unknown("out_first");
      if ($isunknown(out_last)) unknown("out_last");
      if ($isunknown(scan_out)) unknown("scan_out");
    end
  end

  // valid bits and SRAM enables, from the list made for this design view
  `define WATCH_SRAM(signal, name) \
    if (edge_count >= SRAM_FROM) begin \
      watched_checks++; \
      if ($isunknown(signal)) unknown(name); \
    end
  `define WATCH_VALID(signal, name) \
    if (edge_count >= VALID_FROM) begin \
      watched_checks++; \
      if ($isunknown(signal)) unknown(name); \
    end

  always @(negedge clk) begin
    `include "reset_x_watch.svh"
  end

  // source: the first tile of the case, offered from the release on, and an always ready sink
  int in_index = 0;
  bit in_taken;

  always @(negedge clk)
    in_taken <= in_valid === 1'b1 && in_ready === 1'b1;

  always @(posedge clk) begin
    #0.1;
    if (in_taken)
      in_index++;
    in_valid = rst_n && in_index < TILE_IN_BEATS;
    out_ready = rst_n;
    in_data = in_index < TILE_IN_BEATS ? in_mem[in_index] : '0;
  end

  // sink
  int out_count = 0;

  always @(negedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      if (out_count >= TILE_OUT_BEATS) begin
        report("beat after the end of the tile");
      end
      else begin
        if ($isunknown(out_data) || out_data !== out_mem[out_count])
          report($sformatf("beat %0d: out_data %h, expected %h", out_count, out_data, out_mem[out_count]));
        if (out_first !== (out_count == 0))
          report($sformatf("beat %0d: out_first %b", out_count, out_first));
        if (out_last !== (out_count == TILE_OUT_BEATS - 1))
          report($sformatf("beat %0d: out_last %b", out_count, out_last));
      end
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
    if ($isunknown(in_mem[TILE_IN_BEATS - 1]) || $isunknown(out_mem[TILE_OUT_BEATS - 1])
        || in_mem[0][127:124] != 4'd1) begin
      $display("RESET_X ERROR cannot read the workload case from %s", case_dir);
      $fatal(1, "RESET_X FAIL");
    end

    // rst_n is low from time 0, and rises just after edge RESET_EDGES
    repeat (RESET_EDGES) @(posedge clk);
    #0.6 rst_n = 1'b1;
    $display("RESET_X released after edge %0d", RESET_EDGES);

    wait (out_count == TILE_OUT_BEATS || edge_count >= CYCLE_LIMIT);
    repeat (50) @(posedge clk);

    if (out_count != TILE_OUT_BEATS)
      report($sformatf("%0d of %0d beats of the tile left by edge %0d", out_count, TILE_OUT_BEATS, edge_count));
    if (watched_checks == 0)
      report("no internal signal was watched");
    $display("RESET_X watched %0d internal signal samples over %0d edges, %0d beats in, %0d out",
             watched_checks, edge_count, in_index, out_count);
    if (errors == 0) begin
      $display("RESET_X PASS");
      $finish;
    end
    $display("RESET_X FAIL: %0d errors", errors);
    $fatal(1, "RESET_X FAIL");
  end

endmodule
