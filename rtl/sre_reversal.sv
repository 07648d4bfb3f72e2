// Segment list reversal and C-SID packing.
module sre_reversal
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,

  input  logic          packet_valid,
  input  logic [1:0]    packet_rotate,
  input  logic [LIST_BITS-1:0] packet_list_length,
  input  logic          packet_compressed,
  input  logic [1023:0] bank_entries,

  output logic [128*LIST_MAX-1:0] srh_entries,   // SRH entry j in bits 128j+127:128j, zero from n up
  output logic [127:0]  first_segment
);

  // BANK REGISTERS
  logic [127:0] bank [8];

  for (genvar s = 0; s < 8; s++) begin : g_bank
    assign bank[s] = bank_entries[128 * s +: 128];
  end

  // SELECTS, CYCLE 4
  // List entry k sits in bank register 4 * (k div 4) + (p + k) mod 4. SRH entry j
  // takes list entry L - 1 - j, and nothing for j of L and more. Rotate and
  // reverse are folded into one one-hot select per SRH entry.
  logic [7:0] select_q [LIST_MAX];
  logic [3:0] first_select_q;
  logic [7:0] select_next [LIST_MAX];
  logic [3:0] first_select_next;

  always_comb begin
    for (int j = 0; j < LIST_MAX; j++) begin
      select_next[j] = '0;
      for (int k = 0; k < LIST_MAX; k++) begin
        if (j + k + 1 == int'(packet_list_length)) begin
          select_next[j][4 * (k / 4) + ((int'(packet_rotate) + k) % 4)] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      first_select_next[b] = (packet_rotate == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    select_q       <= select_next;
    first_select_q <= first_select_next;
  end

  // ROTATE AND REVERSE, CYCLE 5
  logic [127:0] reversed_q [LIST_MAX];
  logic [127:0] first_q;
  logic         compressed_q;
  logic         first_clk;
  logic [127:0] reversed_next [LIST_MAX];
  logic [127:0] first_segment_next;

  always_comb begin
    for (int j = 0; j < LIST_MAX; j++) begin
      reversed_next[j] = '0;
      for (int s = 0; s < 8; s++) begin
        reversed_next[j] = reversed_next[j] | ({128{select_q[j][s]}} & bank[s]);
      end
    end
    first_segment_next = '0;
    for (int b = 0; b < 4; b++) begin
      first_segment_next = first_segment_next | ({128{first_select_q[b]}} & bank[b]);
    end
  end

  for (genvar j = 0; j < LIST_MAX; j++) begin : g_reversed
    logic         entry_clk;
    logic [127:0] entry_q;

    sre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (packet_valid),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= reversed_next[j];
    end

    assign reversed_q[j] = entry_q;
  end

  sre_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (packet_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q      <= first_segment_next;
    compressed_q <= packet_compressed;
  end

  // PACK, CYCLE 6
  // A compressed list puts reversed C-SIDs 4j to 4j + 3 into SRH entry j, low word
  // first. Only the first PACKED_MAX entries can hold C-SIDs.
  for (genvar j = 0; j < LIST_MAX; j++) begin : g_entry
    logic [127:0] packed_entry;

    for (genvar i = 0; i < 4; i++) begin : g_word
      if (j < PACKED_MAX && 4 * j + i < LIST_MAX) begin : g_csid
        assign packed_entry[32 * i +: 32] = reversed_q[4 * j + i][31:0];
      end else begin : g_zero
        assign packed_entry[32 * i +: 32] = '0;
      end
    end

    assign srh_entries[128 * j +: 128] = compressed_q ? packed_entry : reversed_q[j];
  end

  assign first_segment = first_q;

endmodule
