// Overwrite model of fakeram_256x128 for simulation only; rd_out is X except in the cycle after a read
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      // unknown control with the macro enabled corrupts the whole array
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      for (int i = 0; i < 256; i++)
        memory[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
