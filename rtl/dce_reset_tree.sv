// Two levels of registered copies of the synchronized reset, leaves active high
module dce_reset_tree #(
  parameter int LEAVES = 24
) (
  input  logic              clk,
  input  logic              released,
  output logic [LEAVES-1:0] reset
);

  localparam int FANOUT = 20;
  localparam int BRANCHES = (LEAVES + FANOUT - 1) / FANOUT;

  logic [BRANCHES-1:0] branch_released;

  always_ff @(posedge clk) begin
    branch_released <= {BRANCHES{released}};
  end

  always_ff @(posedge clk) begin
    for (int leaf = 0; leaf < LEAVES; leaf++)
      reset[leaf] <= ~branch_released[leaf % BRANCHES];
  end

endmodule
