// Reset synchronizer, rst_n passes as data through two plain flops
module dce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released
);

  logic sync1;
  logic sync2;

  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  assign released = sync2;

endmodule
