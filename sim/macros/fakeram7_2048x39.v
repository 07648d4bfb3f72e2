// Behavioural model of the fakeram7_2048x39 macro for simulation.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // The kit's model ORs a write into the old word and has no read data while idle.
  // This one writes the whole word, returns the old word on a write, and marks the
  // output unknown in a cycle without access so that no design can rely on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
