// East port with a two-entry skid buffer.
module sre_egress
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,             // reset in the next cycle
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_empty,
  input  logic [TOTAL_BITS-1:0] beat_total,
  output logic         egress_ready,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,

  output logic         out_fire_q,           // a beat transferred in the previous cycle
  output logic         event_packet_out,
  output logic [TOTAL_BITS-1:0] event_bytes_out,
  output logic         event_stall
);

  // SKID ENTRY
  // The skid entry takes the beat that was already on its way when out_ready fell.
  // Upstream sees out_ready only through skid_valid_q.
  logic         skid_valid_q;
  logic [511:0] skid_data_q;
  logic [255:0] skid_low_q;
  logic [255:0] skid_high_q;
  logic         skid_sop_q;
  logic         skid_eop_q;
  logic [5:0]   skid_empty_q;
  logic [TOTAL_BITS-1:0] skid_total_q;

  logic         out_load;
  logic         offered;
  logic         out_take;
  logic [TOTAL_BITS-1:0] out_total_q;
  logic [255:0] out_low_q;
  logic [255:0] out_high_q;
  logic         skid_low_clk;
  logic         skid_high_clk;
  logic         out_low_clk;
  logic         out_high_clk;

  assign out_load = ~out_valid | out_ready;
  assign offered  = skid_valid_q | beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= ~out_load & offered;
    end
  end

  sre_clock_gate u_skid_low_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_low_clk)
  );

  sre_clock_gate u_skid_high_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_high_clk)
  );

  always_ff @(posedge skid_low_clk) begin
    skid_low_q <= beat_data[255:0];
  end

  always_ff @(posedge skid_high_clk) begin
    skid_high_q  <= beat_data[511:256];
    skid_sop_q   <= beat_sop;
    skid_eop_q   <= beat_eop;
    skid_empty_q <= beat_empty;
    skid_total_q <= beat_total;
  end

  assign skid_data_q = {skid_high_q, skid_low_q};

  assign egress_ready = ~skid_valid_q;

  // OUTPUT REGISTER
  // out_valid follows the reset controller's next state so that it is low in
  // exactly the cycles in which the engine is in reset. It also ignores the beat
  // offered in the last reset cycle, which comes from state that is being cleared.
  always_ff @(posedge clk) begin
    if (rst_next | rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= offered;
    end
  end

  assign out_take = out_load & offered;

  sre_clock_gate u_out_low_gate (
    .clk       (clk),
    .enable    (out_take),
    .scan_en   (scan_en),
    .gated_clk (out_low_clk)
  );

  sre_clock_gate u_out_high_gate (
    .clk       (clk),
    .enable    (out_take),
    .scan_en   (scan_en),
    .gated_clk (out_high_clk)
  );

  always_ff @(posedge out_low_clk) begin
    out_low_q <= skid_valid_q ? skid_data_q[255:0] : beat_data[255:0];
  end

  always_ff @(posedge out_high_clk) begin
    out_high_q  <= skid_valid_q ? skid_data_q[511:256] : beat_data[511:256];
    out_sop     <= skid_valid_q ? skid_sop_q : beat_sop;
    out_eop     <= skid_valid_q ? skid_eop_q : beat_eop;
    out_empty   <= skid_valid_q ? skid_empty_q : beat_empty;
    out_total_q <= skid_valid_q ? skid_total_q : beat_total;
  end

  assign out_data = {out_high_q, out_low_q};

  // TRANSFER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_fire_q       <= 1'b0;
      event_packet_out <= 1'b0;
      event_stall      <= 1'b0;
    end else begin
      out_fire_q       <= out_valid & out_ready;
      event_packet_out <= out_valid & out_ready & out_eop;
      event_stall      <= out_valid & ~out_ready;
    end
  end

  always_ff @(posedge clk) begin
    event_bytes_out <= out_total_q;
  end

endmodule
