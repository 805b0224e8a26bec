// Integrated clock gate, opened by reset so gated flops see it
module dce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R gate_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
