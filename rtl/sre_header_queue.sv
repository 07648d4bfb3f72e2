// Header queue of five entries, each behind its own clock gate.
module sre_header_queue
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // WRITE
  input  logic          header_write,
  input  logic [8*HEADER_BYTES_MAX-1:0] header_bytes,
  input  logic          header_long,
  input  logic [1:0]    header_shift,
  input  logic [MORE_BITS-1:0] header_more,
  input  logic          header_spill,
  input  logic [5:0]    header_empty,
  input  logic [TOTAL_BITS-1:0] header_total,

  // READ
  output logic          head_valid,
  output logic [511:0]  head_beat,
  output logic          head_long,
  output logic [1:0]    head_shift,
  output logic [MORE_BITS-1:0] head_more,
  output logic          head_spill,
  output logic [5:0]    head_empty,
  output logic [TOTAL_BITS-1:0] head_total,
  input  logic          head_step,           // the current header beat was sent
  input  logic          head_pop,            // and it was the last one of the entry

  output logic          credit_return
);

  localparam int DEPTH = HEADER_QUEUE_DEPTH;
  localparam int BYTES = HEADER_BYTES_MAX;
  localparam int BEATS = (BYTES + 63) / 64;
  localparam int GROUPS = 8;                 // 8-byte groups of a beat

  // Header bits that the builder sets to constants are not stored: the version,
  // the bits of the payload length, extension length and segments left that
  // their values never reach, next header, routing type, flags and tag. Byte 44
  // repeats byte 43.
  function automatic logic fixed_bit(int b);
    int byte_index;
    int bit_index;
    byte_index = b / 8;
    bit_index  = b % 8;
    case (byte_index)
      0:       return bit_index >= 4;
      4:       return bit_index >= TOTAL_BITS - 8;
      6:       return 1'b1;
      41:      return bit_index == 0 || bit_index > LIST_BITS;
      42:      return 1'b1;
      43:      return bit_index >= LIST_BITS;
      44:      return bit_index >= LIST_BITS;
      45:      return 1'b1;
      46:      return 1'b1;
      47:      return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic fixed_value(int b);
    logic [7:0] value;
    case (b / 8)
      0:       value = 8'h60;
      6:       value = 8'd43;
      42:      value = 8'd4;
      default: value = 8'd0;
    endcase
    return value[b % 8];
  endfunction

  // POINTERS
  logic [DEPTH-1:0] write_q;
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] after_q;                 // read_q rotated by one, a copy for the metadata select
  logic [BEATS-1:0] beat_q;
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] read_next;
  logic [BEATS-1:0] beat_next;

  always_comb begin
    read_next = read_q;
    beat_next = beat_q;
    if (head_step) begin
      if (head_pop) begin
        read_next = {read_q[DEPTH-2:0], read_q[DEPTH-1]};
        beat_next = BEATS'(1);
      end else begin
        beat_next = {beat_q[BEATS-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q       <= DEPTH'(1);
      read_q        <= DEPTH'(1);
      after_q       <= DEPTH'(2);
      beat_q        <= BEATS'(1);
      valid_q       <= '0;
      credit_return <= 1'b0;
    end else begin
      if (header_write) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      read_q        <= read_next;
      after_q       <= {read_next[DEPTH-2:0], read_next[DEPTH-1]};
      beat_q        <= beat_next;
      valid_q       <= (valid_q | ({DEPTH{header_write}} & write_q)) & ~({DEPTH{head_pop}} & read_q);
      credit_return <= head_pop;
    end
  end

  // ENTRIES
  logic [BYTES*8-1:0] entry_bits  [DEPTH];
  logic               entry_long  [DEPTH];
  logic [1:0]         entry_shift [DEPTH];
  logic [MORE_BITS-1:0] entry_more [DEPTH];
  logic               entry_spill [DEPTH];
  logic [5:0]         entry_empty [DEPTH];
  logic [TOTAL_BITS-1:0] entry_total [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (header_write & write_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    for (genvar b = 0; b < BYTES * 8; b++) begin : g_bit
      if (fixed_bit(b)) begin : g_fixed
        assign entry_bits[e][b] = fixed_value(b);
      end else if (b / 8 == 44) begin : g_copy
        assign entry_bits[e][b] = g_bit[b - 8].g_stored.stored_q;
      end else begin : g_stored
        logic stored_q;
        always_ff @(posedge entry_clk) begin
          stored_q <= header_bytes[b];
        end
        assign entry_bits[e][b] = stored_q;
      end
    end

    logic        long_q;
    logic [1:0]  shift_q;
    logic [MORE_BITS-1:0]  more_q;
    logic        spill_q;
    logic [5:0]  empty_q;
    logic [TOTAL_BITS-1:0] total_q;

    always_ff @(posedge entry_clk) begin
      long_q  <= header_long;
      shift_q <= header_shift;
      more_q  <= header_more;
      spill_q <= header_spill;
      empty_q <= header_empty;
      total_q <= header_total;
    end

    assign entry_long[e]  = long_q;
    assign entry_shift[e] = shift_q;
    assign entry_more[e]  = more_q;
    assign entry_spill[e] = spill_q;
    assign entry_empty[e] = empty_q;
    assign entry_total[e] = total_q;
  end

  // HEAD METADATA
  // The head entry's valid flag and metadata are registers. Both candidates, the
  // entry after the head and the head itself, are formed without waiting on the
  // insertion, which then only picks one with head_pop. A header written in this
  // cycle is taken straight from the write port.
  logic             stay_written;
  logic             after_written;
  logic             after_valid;
  logic             after_long;
  logic [1:0]       after_shift;
  logic [MORE_BITS-1:0] after_more;
  logic             after_spill;
  logic [5:0]       after_empty;
  logic [TOTAL_BITS-1:0] after_total;

  assign stay_written  = header_write & |(write_q & read_q);
  assign after_written = header_write & |(write_q & after_q);
  assign after_valid   = |(valid_q & after_q) | after_written;

  always_comb begin
    after_long  = 1'b0;
    after_shift = '0;
    after_more  = '0;
    after_spill = 1'b0;
    after_empty = '0;
    after_total = '0;
    for (int e = 0; e < DEPTH; e++) begin
      after_long  = after_long  | (after_q[e] & entry_long[e]);
      after_shift = after_shift | ({2{after_q[e]}} & entry_shift[e]);
      after_more  = after_more  | ({MORE_BITS{after_q[e]}} & entry_more[e]);
      after_spill = after_spill | (after_q[e] & entry_spill[e]);
      after_empty = after_empty | ({6{after_q[e]}} & entry_empty[e]);
      after_total = after_total | ({TOTAL_BITS{after_q[e]}} & entry_total[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= after_valid;
    end else if (stay_written) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      head_long  <= after_written ? header_long : after_long;
      head_shift <= after_written ? header_shift : after_shift;
      head_more  <= after_written ? header_more : after_more;
      head_spill <= after_written ? header_spill : after_spill;
      head_empty <= after_written ? header_empty : after_empty;
      head_total <= after_written ? header_total : after_total;
    end else if (stay_written) begin
      head_long  <= header_long;
      head_shift <= header_shift;
      head_more  <= header_more;
      head_spill <= header_spill;
      head_empty <= header_empty;
      head_total <= header_total;
    end
  end

  // HEAD BEAT
  // Each 8-byte group has its own copy of the one-hot entry and beat select, so
  // that no select net spans the beat. Synthesis keeps the copies apart.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int GROUP_BEATS = (BYTES * 8 - 64 * g + 511) / 512;   // beats that reach this group

    logic [DEPTH*GROUP_BEATS-1:0] select_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        select_q <= (DEPTH*GROUP_BEATS)'(1);
      end else begin
        for (int e = 0; e < DEPTH; e++) begin
          for (int k = 0; k < GROUP_BEATS; k++) begin
            select_q[e * GROUP_BEATS + k] <= read_next[e] & beat_next[k];
          end
        end
      end
    end

    always_comb begin
      head_beat[64 * g +: 64] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        for (int k = 0; k < GROUP_BEATS; k++) begin
          head_beat[64 * g +: 64] = head_beat[64 * g +: 64]
                                  | ({64{select_q[e * GROUP_BEATS + k]}} & entry_bits[e][512 * k + 64 * g +: 64]);
        end
      end
    end
  end

endmodule
