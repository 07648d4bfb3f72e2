// Event counters of the engine and their snapshot for the control ring.
module sre_counters
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          ev_packet_in,
  input  logic [13:0]   ev_bytes_in,
  input  logic          ev_packet_out,
  input  logic [TOTAL_BITS-1:0] ev_bytes_out,
  input  logic          ev_action_error,
  input  logic          ev_framing_error,
  input  logic          ev_stall,
  input  logic          snapshot_take,     // copy every counter at this edge
  output logic [335:0]  snapshot           // counter k in bits 48k+47:48k
);

  localparam int COUNTERS = 7;

  logic [23:0] low   [COUNTERS];
  logic [23:0] high  [COUNTERS];
  logic        carry [COUNTERS];      // low has wrapped, high not yet stepped
  logic [23:0] step  [COUNTERS];
  logic [24:0] low_sum [COUNTERS];
  logic        event_packet_in;
  logic [13:0] event_bytes_in;
  logic        event_packet_out;
  logic [TOTAL_BITS-1:0] event_bytes_out;
  logic        event_action_error;
  logic        event_framing_error;
  logic        event_stall;
  logic        snapshot_clk;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_packet_in <= 1'b0;
      event_packet_out <= 1'b0;
      event_action_error <= 1'b0;
      event_framing_error <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      event_packet_in <= ev_packet_in;
      event_packet_out <= ev_packet_out;
      event_action_error <= ev_action_error;
      event_framing_error <= ev_framing_error;
      event_stall <= ev_stall;
    end
  end

  always_ff @(posedge clk) begin
    event_bytes_in <= ev_bytes_in;
    event_bytes_out <= ev_bytes_out;
  end

  // COUNTERS
  // Each counter is split in halves, and the upper half takes the carry one cycle later, which keeps
  // a 48-bit carry out of one cycle. The value is {high + carry, low} at any time.
  always_comb begin
    step[0] = {23'd0, event_packet_in};
    step[1] = event_packet_in ? {10'd0, event_bytes_in} : 24'd0;
    step[2] = {23'd0, event_packet_out};
    step[3] = event_packet_out ? 24'(event_bytes_out) : 24'd0;
    step[4] = {23'd0, event_action_error};
    step[5] = {23'd0, event_framing_error};
    step[6] = {23'd0, event_stall};
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      low_sum[k] = {1'b0, low[k]} + {1'b0, step[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (rst) begin
        low[k] <= 24'd0;
        high[k] <= 24'd0;
        carry[k] <= 1'b0;
      end else begin
        low[k] <= low_sum[k][23:0];
        carry[k] <= low_sum[k][24];
        high[k] <= high[k] + 24'(carry[k]);
      end
    end
  end

  // SNAPSHOT
  // The copy is held until the next snapshot while the ring samples it, so it is clocked only when taken.
  sre_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      snapshot[48*k +: 48] <= {high[k] + 24'(carry[k]), low[k]};
    end
  end

endmodule
