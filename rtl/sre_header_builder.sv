// Outer IPv6 header and SRH, aligned to byte 0, with the metadata for insertion.
module sre_header_builder
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          packet_valid,
  input  logic          packet_compressed,
  input  logic [LIST_BITS-1:0] packet_entries,
  input  logic [13:0]   packet_length,
  input  logic [19:0]   packet_hash,
  input  logic [127:0]  template_source,
  input  logic [63:0]   template_locator,
  input  logic [7:0]    template_class,
  input  logic [7:0]    template_hops,
  input  logic [7:0]    template_next,
  input  logic [128*LIST_MAX-1:0] srh_entries,
  input  logic [127:0]  first_segment,

  output logic          header_write,
  output logic [8*HEADER_BYTES_MAX-1:0] header_bytes,   // byte j in bits 8j+7:8j
  output logic          header_long,         // H of 128 bytes or more
  output logic [1:0]    header_shift,        // (H mod 64) / 16
  output logic [MORE_BITS-1:0] header_more,   // output beats after the second
  output logic          header_spill,        // the last beat holds only residue bytes
  output logic [5:0]    header_empty,
  output logic [TOTAL_BITS-1:0] header_total   // P + H
);

  // SIZES, CYCLE 5
  // With H = 48 + 16n, the beats after the second are (P + H - 65) div 64.
  logic [TOTAL_BITS-1:0] list_bytes;
  logic [TOTAL_BITS-1:0] total;
  logic [MORE_BITS-1:0]  more;
  logic [1:0]  shift;
  logic        spill;

  assign list_bytes    = TOTAL_BITS'({packet_entries, 4'd0});
  assign total         = TOTAL_BITS'(packet_length) + list_bytes + TOTAL_BITS'(48);
  assign more          = MORE_BITS'((TOTAL_BITS'(packet_length) + list_bytes - TOTAL_BITS'(17)) >> 6);
  assign shift         = 2'(packet_entries) + 2'd3;

  // The last payload bytes spill into a beat of their own when the final payload
  // beat, shifted by r, no longer fits.
  assign spill = ({1'b0, packet_length[5:0] - 6'd1} + {1'b0, shift, 4'd0}) > 7'd63;

  // FIELDS, CYCLE 5
  logic          write_q;
  logic          compressed_q;
  logic [LIST_BITS-1:0] entries_q;
  logic [TOTAL_BITS-1:0] payload_length_q;
  logic [19:0]   hash_q;
  logic [127:0]  source_q;
  logic [63:0]   locator_q;
  logic [7:0]    class_q;
  logic [7:0]    hops_q;
  logic [7:0]    next_q;
  logic          fields_clk;
  logic          template_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= packet_valid;
    end
  end

  sre_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (packet_valid),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  sre_clock_gate u_template_gate (
    .clk       (clk),
    .enable    (packet_valid),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge fields_clk) begin
    compressed_q     <= packet_compressed;
    entries_q        <= packet_entries;
    payload_length_q <= total - TOTAL_BITS'(40);
    hash_q           <= packet_hash;
    header_long      <= (packet_entries > LIST_BITS'(4));
    header_shift     <= shift;
    header_more      <= more;
    header_spill     <= spill;
    header_empty     <= 6'd0 - total[5:0];
    header_total     <= total;
  end

  always_ff @(posedge template_clk) begin
    source_q  <= template_source;
    locator_q <= template_locator;
    class_q   <= template_class;
    hops_q    <= template_hops;
    next_q    <= template_next;
  end

  assign header_write = write_q;

  // ASSEMBLY, CYCLE 6
  // Multi-byte fields go most significant byte first. A compressed destination
  // carries the first C-SID and argument index 3, its word in Segment List[n - 1].
  logic [127:0] destination;

  assign destination = compressed_q ? {locator_q, first_segment[31:0], 32'd3} : first_segment;

  always_comb begin
    header_bytes = '0;

    // IPv6 header
    header_bytes[8 * 0 +: 8] = {4'd6, class_q[7:4]};
    header_bytes[8 * 1 +: 8] = {class_q[3:0], hash_q[19:16]};
    header_bytes[8 * 2 +: 8] = hash_q[15:8];
    header_bytes[8 * 3 +: 8] = hash_q[7:0];
    header_bytes[8 * 4 +: 8] = 8'(payload_length_q >> 8);
    header_bytes[8 * 5 +: 8] = payload_length_q[7:0];
    header_bytes[8 * 6 +: 8] = 8'd43;
    header_bytes[8 * 7 +: 8] = hops_q;
    for (int k = 0; k < 16; k++) begin
      header_bytes[8 * (8 + k) +: 8]  = source_q[127 - 8 * k -: 8];
      header_bytes[8 * (24 + k) +: 8] = destination[127 - 8 * k -: 8];
    end

    // SRH
    header_bytes[8 * 40 +: 8] = next_q;
    header_bytes[8 * 41 +: 8] = 8'({entries_q, 1'b0});
    header_bytes[8 * 42 +: 8] = 8'd4;
    header_bytes[8 * 43 +: 8] = 8'(entries_q - LIST_BITS'(1));
    header_bytes[8 * 44 +: 8] = 8'(entries_q - LIST_BITS'(1));
    for (int j = 0; j < LIST_MAX; j++) begin
      for (int k = 0; k < 16; k++) begin
        header_bytes[8 * (48 + 16 * j + k) +: 8] = srh_entries[128 * j + 127 - 8 * k -: 8];
      end
    end
  end

endmodule
