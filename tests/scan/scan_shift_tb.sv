// Scan shift through every chain of the stitched netlist, from unknown flop contents
`timescale 1ns / 1ps

module scan_shift_tb;

  // shift clock, 200 MHz
  logic clk = 1'b0;

  initial
    forever #2.5 clk = ~clk;

  // design, held in shift mode

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_first;
  logic out_last;

  softshell_dce dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_valid (1'b0),
    .in_ready (in_ready),
    .in_data  (128'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data (out_data),
    .out_first(out_first),
    .out_last (out_last),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // chain lengths and the check of every listed flop
  localparam int MAX_REPORTS = 20;
  int errors = 0;
  int position_errors = 0;
  longint edge_count = 0;

  task automatic report(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("SCAN ERROR edge %0d: %s", edge_count, what);
  endtask

  bit pattern [8][];

  // Position p of a chain holds, on QN, the bit shifted in p edges ago, inverted once per flop.
  task automatic check_flop(int chain, int position, logic value, string name);
    logic expected;
    expected = pattern[chain][edge_count - position] ^ position[0];
    if (value !== expected) begin
      position_errors++;
      report($sformatf("chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value, expected));
    end
  endtask

  `include "scan_chains.svh"

  localparam int EXTRA = 300;
  localparam int SHIFTS = LONGEST + EXTRA;

  // Each chain gets its own bit sequence, so a crossed or shortened chain cannot match.
  int unsigned random_state = 32'h2545_f491;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[SHIFTS + 1];
      for (int t = 0; t <= SHIFTS; t++)
        pattern[c][t] = next_bit();
      scan_in[c] = pattern[c][0];
    end
  end

  always @(posedge clk) begin
    edge_count++;
    #1;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][edge_count];
  end

  // scan_out is unknown until the first bit has passed every flop of its chain
  longint first_known [8] = '{default: -1};
  int compared [8];
  int mismatches [8];

  always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      logic expected;
      length = CHAIN_LENGTH[c];
      if (first_known[c] < 0 && !$isunknown(scan_out[c]))
        first_known[c] = edge_count;
      if (edge_count >= length && edge_count <= SHIFTS) begin
        expected = pattern[c][edge_count - length] ^ length[0];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3)
            report($sformatf("chain %0d scan_out %b, expected %b", c, scan_out[c], expected));
        end
      end
    end
    if (edge_count == SHIFTS)
      check_positions();
  end

  initial begin
    wait (edge_count == SHIFTS + 1);
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] != CHAIN_LENGTH[c])
        report($sformatf("chain %0d: scan_out known after %0d shifts, the list has %0d flops", c, first_known[c],
                         CHAIN_LENGTH[c]));
      $display("SCAN chain %0d: %0d flops listed, scan_out known after %0d shifts, %0d of %0d bits wrong", c,
               CHAIN_LENGTH[c], first_known[c], mismatches[c], compared[c]);
    end
    $display("SCAN %0d shifts, %0d listed flops with a wrong value after the last shift", SHIFTS, position_errors);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1, "SCAN FAIL");
  end

endmodule
