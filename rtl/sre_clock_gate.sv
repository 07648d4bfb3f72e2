// Clock gate built from the kit's integrated clock gating cell.
module sre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,      // test enable: the clock runs in scan shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
