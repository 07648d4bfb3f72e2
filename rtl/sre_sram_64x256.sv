// Wrapper of the 64x256 single-port SRAM macro.
module sre_sram_64x256 (
  input  logic           clk,
  input  logic           ce,           // access this cycle
  input  logic           we,           // write when ce is high
  input  logic [5:0]  addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata         // valid in the cycle after a read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
