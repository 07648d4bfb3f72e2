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
  // List entry k sits in bank register 4 * (k div 4) + (p + k) mod 4. Rotate and
  // reverse are folded into one one-hot select per entry register. A plain list
  // puts list entry L - 1 - j into register j. A compressed list of n = ceil(L / 4)
  // containers puts C-SID k into word k mod 4 of Segment List[n - 1 - k div 4],
  // the order in which REPLACE-C-SID endpoints read them, and register 4e + w holds
  // word w of Segment List[e]. Words of Segment List[PACKED_MAX - 1] at LIST_MAX
  // and above borrow the registers of the same words of Segment List[0], which
  // hold nothing whenever a list reaches Segment List[PACKED_MAX - 1].
  localparam int BORROW_FROM = LIST_MAX - 4 * (PACKED_MAX - 1);   // first borrowed word

  function automatic int csid_register(int k, int length);
    int containers = (length + 3) / 4;
    int slot = 4 * (containers - 1 - k / 4) + k % 4;
    return (slot < LIST_MAX) ? slot : k % 4;
  endfunction

  logic [7:0] select_q [LIST_MAX];
  logic [3:0] first_select_q;
  logic [7:0] select_next [LIST_MAX];
  logic [3:0] first_select_next;
  logic       full_next;

  always_comb begin
    for (int j = 0; j < LIST_MAX; j++) begin
      select_next[j] = '0;
      for (int k = 0; k < LIST_MAX; k++) begin
        if (packet_compressed ? (k < int'(packet_list_length) && csid_register(k, int'(packet_list_length)) == j)
                              : (j + k + 1 == int'(packet_list_length))) begin
          select_next[j][4 * (k / 4) + ((int'(packet_rotate) + k) % 4)] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      first_select_next[b] = (packet_rotate == 2'(b));
    end
    full_next = (int'(packet_list_length) > 4 * (PACKED_MAX - 1));
  end

  always_ff @(posedge clk) begin
    select_q       <= select_next;
    first_select_q <= first_select_next;
  end

  // ROTATE AND REVERSE, CYCLE 5
  logic [127:0] reversed_q [LIST_MAX];
  logic [127:0] first_q;
  logic         compressed_q;
  logic         plain_q;         // not compressed
  logic         pack_short_q;    // compressed, fewer than PACKED_MAX containers
  logic         pack_full_q;     // compressed, PACKED_MAX containers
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
    plain_q      <= ~packet_compressed;
    pack_short_q <= packet_compressed & ~full_next;
    pack_full_q  <= packet_compressed & full_next;
  end

  // PACK, CYCLE 6
  // Word w of SRH entry e takes C-SID register 4e + w, or the register it
  // borrows. Only the first PACKED_MAX entries can hold C-SIDs.
  for (genvar j = 0; j < LIST_MAX; j++) begin : g_entry
    for (genvar i = 0; i < 4; i++) begin : g_word
      logic [31:0] plain_word;

      assign plain_word = reversed_q[j][32 * i +: 32];

      if (PACKED_MAX > 1 && j == 0 && i >= BORROW_FROM) begin : g_lent
        assign srh_entries[128 * j + 32 * i +: 32] = ({32{plain_q}} & plain_word)
                                                   | ({32{pack_short_q}} & reversed_q[i][31:0]);
      end else if (PACKED_MAX > 1 && j == PACKED_MAX - 1 && 4 * j + i >= LIST_MAX) begin : g_borrowed
        assign srh_entries[128 * j + 32 * i +: 32] = ({32{plain_q}} & plain_word)
                                                   | ({32{pack_full_q}} & reversed_q[i][31:0]);
      end else if (j < PACKED_MAX && 4 * j + i < LIST_MAX) begin : g_csid
        assign srh_entries[128 * j + 32 * i +: 32] = ({32{plain_q}} & plain_word)
                                                   | ({32{compressed_q}} & reversed_q[4 * j + i][31:0]);
      end else begin : g_plain
        assign srh_entries[128 * j + 32 * i +: 32] = {32{plain_q}} & plain_word;
      end
    end
  end

  assign first_segment = first_q;

endmodule
