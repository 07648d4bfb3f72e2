// Wrapper of the 2048x39 single-port SRAM macro.
module sre_sram_2048x39 (
  input  logic           clk,
  input  logic           ce,           // access this cycle
  input  logic           we,           // write when ce is high
  input  logic [10:0]   addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata         // valid in the cycle after a read
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
