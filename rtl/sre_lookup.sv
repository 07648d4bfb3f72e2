// Action and template lookup, entry decode and pool reads.
module sre_lookup
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SOP BEAT, CYCLE 0
  input  logic         sop_valid,            // a sop beat transfers at the west port
  input  logic         sop_slot,             // the ingress may take a sop in this cycle
  input  logic [10:0]  sop_action,
  input  logic [13:0]  sop_length,
  input  logic [19:0]  sop_hash,

  // ENTRY DECODE, CYCLE 1
  output logic         entry_valid,
  output logic         entry_error,
  output logic [LIST_BITS-1:0] entry_n,

  // POOL READS, CYCLES 2 AND 3
  output logic         pool_read,
  output logic         pool_read_second,
  output logic [35:0]  pool_rows,            // 9-bit row per bank, bank 0 in 8:0

  // PACKET, CYCLES 4 AND 5
  output logic         packet_valid,         // cycle 5 only
  output logic [1:0]   packet_rotate,        // p mod 4
  output logic [LIST_BITS-1:0] packet_list_length,   // L
  output logic         packet_compressed,
  output logic [LIST_BITS-1:0] packet_entries,       // n
  output logic [13:0]  packet_length,        // P
  output logic [19:0]  packet_hash,
  output logic [127:0] template_source,
  output logic [63:0]  template_locator,
  output logic [7:0]   template_class,
  output logic [7:0]   template_hops,
  output logic [7:0]   template_next,

  // TABLE ACCESS
  input  logic         action_request,
  input  logic         action_write,
  input  logic [10:0]  action_index,
  input  logic [38:0]  action_wdata,
  output logic         action_done,
  output logic [38:0]  action_rdata,
  input  logic         template_request,
  input  logic         template_write,
  input  logic [5:0]   template_index,
  input  logic [255:0] template_wdata,
  output logic         template_done,
  output logic [255:0] template_rdata
);

  // ACTION TABLE, CYCLE 0
  // A table request gets the action table only in cycles in which the ingress
  // cannot take a sop, so the address select never waits on the west port.
  logic        action_perform;
  logic        action_done_q;
  logic [38:0] action_entry;

  assign action_perform = action_request & ~sop_slot & ~action_done_q;

  sre_sram_2048x39 u_action_ram (
    .clk   (clk),
    .ce    (sop_valid | action_perform),
    .we    (action_perform & action_write),
    .addr  (action_perform ? action_index : sop_action),
    .wdata (action_wdata),
    .rdata (action_entry)
  );

  assign action_done  = action_done_q;
  assign action_rdata = action_entry;

  // CYCLE 1 REGISTERS
  logic        valid1_q;
  logic [13:0] length1_q;
  logic [19:0] hash1_q;
  logic        sop_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q      <= 1'b0;
      action_done_q <= 1'b0;
    end else begin
      valid1_q      <= sop_valid;
      action_done_q <= action_perform;
    end
  end

  sre_clock_gate u_sop_gate (
    .clk       (clk),
    .enable    (sop_valid),
    .scan_en   (scan_en),
    .gated_clk (sop_clk)
  );

  always_ff @(posedge sop_clk) begin
    length1_q <= sop_length;
    hash1_q   <= sop_hash;
  end

  // ENTRY DECODE, CYCLE 1
  logic [10:0] pointer;
  logic [3:0]  list_length;
  logic        compressed;
  logic [5:0]  template_select;
  logic [11:0] list_end;
  logic        list_error;
  logic [LIST_BITS-1:0] entries;
  logic        good;
  logic [8:0]  row_low;
  logic [8:0]  row_high;
  logic [3:0]  row_ahead;

  assign pointer         = action_entry[10:0];
  assign list_length     = action_entry[14:11];
  assign compressed      = action_entry[15];
  assign template_select = action_entry[21:16];

  assign list_end   = {1'b0, pointer} + {8'd0, list_length};
  assign list_error = (list_length == 4'd0) | (list_length > 4'(LIST_MAX))
                    | (list_end[11] & (list_end[10:0] != 11'd0));
  assign entries    = LIST_BITS'(compressed ? ((list_length + 4'd3) >> 2) : list_length);
  assign good       = valid1_q & ~list_error & (length1_q != 14'd0);

  assign entry_valid = valid1_q;
  assign entry_error = valid1_q & list_error;
  assign entry_n     = entries;

  // Banks below p mod 4 hold their entry of read 1 one row further on.
  assign row_low  = pointer[10:2];
  assign row_high = pointer[10:2] + 9'd1;

  always_comb begin
    case (pointer[1:0])
      2'd0:    row_ahead = 4'b0000;
      2'd1:    row_ahead = 4'b0001;
      2'd2:    row_ahead = 4'b0011;
      default: row_ahead = 4'b0111;
    endcase
  end

  // CYCLE 2 REGISTERS
  logic        valid2_q;
  logic [1:0]  rotate2_q;
  logic [LIST_BITS-1:0] list_length2_q;
  logic        compressed2_q;
  logic [5:0]  template2_q;
  logic [LIST_BITS-1:0] entries2_q;
  logic [13:0] length2_q;
  logic [19:0] hash2_q;
  logic [35:0] rows_q;
  logic        entry_clk;
  logic        rows_clk;

  sre_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (valid1_q),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    rotate2_q      <= pointer[1:0];
    list_length2_q <= LIST_BITS'(list_length);
    compressed2_q  <= compressed;
    template2_q    <= template_select;
    entries2_q     <= entries;
    length2_q      <= length1_q;
    hash2_q        <= hash1_q;
  end

  // Read 2 uses the next row in every bank.
  sre_clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (valid1_q | valid2_q),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_row
    always_ff @(posedge rows_clk) begin
      if (valid1_q) begin
        rows_q[9 * b +: 9] <= row_ahead[b] ? row_high : row_low;
      end else begin
        rows_q[9 * b +: 9] <= rows_q[9 * b +: 9] + 9'd1;
      end
    end
  end

  // TEMPLATE TABLE, CYCLE 2
  logic         template_perform;
  logic         template_done_q;
  logic [255:0] template_entry;

  assign template_perform = template_request & ~valid2_q & ~template_done_q;

  sre_sram_64x256 u_template_ram (
    .clk   (clk),
    .ce    (valid2_q | template_perform),
    .we    (template_perform & template_write),
    .addr  (template_perform ? template_index : template2_q),
    .wdata (template_wdata),
    .rdata (template_entry)
  );

  assign template_done  = template_done_q;
  assign template_rdata = template_entry;

  // POOL READS, CYCLES 2 AND 3
  logic valid3_q;
  logic second3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q        <= 1'b0;
      valid3_q        <= 1'b0;
      second3_q       <= 1'b0;
      template_done_q <= 1'b0;
    end else begin
      valid2_q        <= good;
      valid3_q        <= valid2_q;
      second3_q       <= valid2_q & (list_length2_q > LIST_BITS'(4));
      template_done_q <= template_perform;
    end
  end

  assign pool_read        = valid2_q | second3_q;
  assign pool_read_second = second3_q;
  assign pool_rows        = rows_q;

  // PACKET REGISTERS, CYCLES 4 AND 5
  logic valid4_q;
  logic valid5_q;
  logic packet_clk;
  logic template_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  sre_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (valid3_q),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  sre_clock_gate u_template_gate (
    .clk       (clk),
    .enable    (valid3_q),
    .scan_en   (scan_en),
    .gated_clk (template_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_rotate      <= rotate2_q;
    packet_list_length <= list_length2_q;
    packet_compressed  <= compressed2_q;
    packet_entries     <= entries2_q;
    packet_length      <= length2_q;
    packet_hash        <= hash2_q;
  end

  always_ff @(posedge template_clk) begin
    template_source  <= template_entry[127:0];
    template_locator <= template_entry[191:128];
    template_class   <= template_entry[199:192];
    template_hops    <= template_entry[207:200];
    template_next    <= template_entry[215:208];
  end

  assign packet_valid = valid5_q;

endmodule
