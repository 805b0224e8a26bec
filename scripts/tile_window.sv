// Times of the first output beat of each tile in a bench run, for a power window over the steady tiles
`timescale 1ns / 1ps

module tile_window;

  softshell_dce_tb bench ();

  always @(posedge bench.clk)
    if (bench.out_valid && bench.out_ready && bench.out_first)
      $display("TILE_FIRST %0.3f", $realtime);

endmodule
