// Wrapper of the 256x128 single-port SRAM macro.
module sre_sram_256x128 (
  input  logic           clk,
  input  logic           ce,           // access this cycle
  input  logic           we,           // write when ce is high
  input  logic [7:0]  addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata         // valid in the cycle after a read
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
