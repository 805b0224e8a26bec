// Proof-only SRAM wrapper, write data masked to zero unless the macro writes
module dce_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] written;

  assign written = (ce & we) ? wdata : 128'b0;

  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (written),
    .rd_out  (rdata)
  );

endmodule
