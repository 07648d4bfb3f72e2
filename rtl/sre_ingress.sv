// West port of the engine: framing, pacing and the write side of the payload FIFO.
module sre_ingress
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_next,
  input  logic          scan_en,

  // west port
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [511:0]  in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [5:0]    in_empty,
  input  logic [13:0]   in_length,

  // lookup
  output logic          lookup_issue,
  output logic          sop_slot,           // a sop can be taken this cycle
  input  logic          entry_valid,
  input  logic          entry_error,
  input  logic [LIST_BITS-1:0] entry_n,

  input  logic          credit_return,
  input  logic          out_valid,
  input  logic          out_fire_q,
  input  logic          table_hold,

  // payload FIFO
  input  logic          write_slot,
  output logic          write_first,
  output logic [511:0]  write_first_data,
  output logic          write_second,
  output logic [511:0]  write_second_data,
  output logic          write_cancel,
  input  logic [7:0]    free_beats,

  // counter events
  output logic          ev_packet_in,
  output logic [13:0]   ev_bytes_in,
  output logic          ev_action_error,
  output logic          ev_framing_error
);

  localparam int OWED_BITS = 10;
  localparam logic [OWED_BITS-1:0] OWED_LAT = OWED_BITS'(LAT);

  // PORT STAGE
  logic [13:0]  sop_length;
  logic         transfer;
  logic         middle_beat;          // a beat of the open packet
  logic         packet_beat;
  logic         packet_open;
  logic         packet_open_next;
  logic [13:0]  bytes_left;           // bytes of the open packet not yet covered by its beats
  logic [13:0]  bytes_left_next;
  logic         first_cycle;          // cycle 1: the sop beat is in the register stage
  logic         expected_beat;        // the beat now at the port is one of the B beats
  logic         final_beat;           // and it is beat B
  logic         more_beats;           // and more beats follow it
  logic [13:0]  less_one_beat;
  logic [13:0]  less_two_beats;
  logic         length_zero;
  logic [10:0]  length_units;         // P + 111 of the last packet opened, in 16-byte units
  logic         room;
  logic         discard_next;
  logic         in_ready_next;

  // DROP
  logic         drop_now;             // cycle 1: the packet opened last cycle is dropped
  logic         packet_drop;          // from cycle 2 of the packet on

  // ZERO FILL
  logic         zero_active;
  logic         zero_active_next;
  logic         zero_ahead;           // zero_active_next before the drop decision
  logic         zero_make;
  logic         zero_start;

  // PACING
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_less;
  logic [OWED_BITS-1:0] owed_base;
  logic [OWED_BITS-1:0] owed_next;
  logic [OWED_BITS-1:0] pending;
  logic [OWED_BITS-1:0] pending_added;
  logic [8:0]   length_beats;         // (P + 111) >> 6
  logic [1:0]   extra_beats;
  logic         add_beats;
  logic         add_guess;            // add_beats without the action error
  logic [8:0]   spacing;              // cycles before another sop may be decided
  logic [8:0]   spacing_next;
  logic         pace;

  // CREDITS AND TABLE GAP
  logic [2:0]   credits;
  logic [2:0]   credits_back;
  logic [2:0]   credits_taken;
  logic         credit;
  logic         hold_pending;
  logic         hold_pending_next;

  // REGISTER STAGE
  logic [511:0] beat_data;
  logic         beat_valid;
  logic         beat_zero;
  logic         beat_within;          // one of the packet's B beats, or a zero beat
  logic         beat_last;
  logic         beat_eop;
  logic [5:0]   beat_empty;
  logic         beat_drop;
  logic         beat_write;
  logic         beat_is_last;
  logic [5:0]   expected_empty;
  logic         beat_fault;

  // GATHER
  logic         gather_valid;
  logic [511:0] gather_data;
  logic         gather_clk;

  // PORT STAGE
  assign transfer = in_valid && in_ready;
  assign lookup_issue = transfer && in_sop && !packet_open;
  assign middle_beat = transfer && packet_open;
  assign packet_beat = lookup_issue || middle_beat;
  assign sop_slot = in_ready && !packet_open;
  assign packet_open_next = packet_beat ? !in_eop : packet_open;

  // BEAT COUNT
  // bytes_left is loaded with P as it stands at the port, and the sop beat is taken off in cycle 1, so
  // that no arithmetic follows the port. Each later beat, zero beats included, takes off 64 bytes.
  always_comb begin
    if (first_cycle) begin
      expected_beat = (bytes_left > 14'd64);
      final_beat = (bytes_left > 14'd64) && (bytes_left <= 14'd128);
      more_beats = (bytes_left > 14'd128);
    end else begin
      expected_beat = (bytes_left != 14'd0);
      final_beat = (bytes_left != 14'd0) && (bytes_left <= 14'd64);
      more_beats = (bytes_left > 14'd64);
    end
  end

  assign less_one_beat = (bytes_left > 14'd64) ? bytes_left - 14'd64 : 14'd0;
  assign less_two_beats = (bytes_left > 14'd128) ? bytes_left - 14'd128 : 14'd0;

  always_comb begin
    bytes_left_next = first_cycle ? less_one_beat : bytes_left;
    if (lookup_issue) begin
      bytes_left_next = in_length;
    end else if ((middle_beat && expected_beat) || zero_make) begin
      bytes_left_next = first_cycle ? less_two_beats : less_one_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      first_cycle <= 1'b0;
      bytes_left <= 14'd0;
    end else begin
      packet_open <= packet_open_next;
      first_cycle <= lookup_issue;
      bytes_left <= bytes_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      sop_length <= in_length;
      length_units <= 11'(({1'b0, in_length} + 15'd111) >> 4);
      length_zero <= (in_length == 14'd0);
    end
  end

  // DROP
  assign drop_now = entry_valid && (entry_error || length_zero);

  always_ff @(posedge clk) begin
    if (rst || lookup_issue) begin
      packet_drop <= 1'b0;
    end else if (entry_valid) begin
      packet_drop <= drop_now;
    end
  end

  // ZERO FILL
  // An early eop leaves the missing beats to be written as zeros. The start on a sop beat is taken back
  // in the next cycle if the packet turns out to be dropped.
  assign room = (free_beats >= 8'd4);
  assign zero_make = zero_active && room;
  assign zero_start = (lookup_issue && in_eop && (in_length > 14'd64))
                   || (middle_beat && in_eop && more_beats && !packet_drop);
  assign zero_ahead = zero_start || (zero_active && !(zero_make && final_beat));
  assign zero_active_next = zero_ahead && !drop_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_active <= 1'b0;
    end else begin
      zero_active <= zero_active_next;
    end
  end

  // PACING
  // T = (P + 111 + 16n) >> 6 splits into (P + 111) >> 6, ready from cycle 0, plus 0 to 2 beats that
  // depend on n. The late part only selects among comparisons prepared from registers.
  // The owed count alone would let a sop in early after an idle spell, while the beats of the packets
  // before it have not yet reached the output, so a sop also waits T cycles after the previous one.
  // The next in_ready counts a packet as sent even when its action entry is in error, because the error
  // comes late out of the table. A packet dropped for it only delays the next sop.
  assign length_beats = length_units[10:2];
  assign extra_beats = 2'(({2'b0, length_units[1:0]} + 4'(entry_n)) >> 2);
  assign add_guess = entry_valid && !length_zero;
  assign add_beats = add_guess && !entry_error;
  assign owed_less = owed - OWED_BITS'(out_fire_q);
  assign owed_base = owed_less + OWED_BITS'(length_beats);
  assign pending = owed_less - OWED_BITS'(out_valid);
  assign pending_added = pending + OWED_BITS'(length_beats);

  always_comb begin
    pace = (pending <= OWED_LAT) && (spacing == 9'd0);
    if (add_guess) begin
      case (extra_beats)
        2'd0: begin
          pace = (pending_added <= OWED_LAT) && (length_beats <= 9'd2);
        end
        2'd1: begin
          pace = (pending_added <= OWED_LAT - OWED_BITS'(1)) && (length_beats <= 9'd1);
        end
        default: begin
          pace = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    owed_next = owed_less;
    spacing_next = (spacing != 9'd0) ? spacing - 9'd1 : 9'd0;
    if (add_beats) begin
      case (extra_beats)
        2'd0: begin
          owed_next = owed_base;
          spacing_next = (length_beats > 9'd3) ? length_beats - 9'd3 : 9'd0;
        end
        2'd1: begin
          owed_next = owed_base + OWED_BITS'(1);
          spacing_next = (length_beats > 9'd2) ? length_beats - 9'd2 : 9'd0;
        end
        default: begin
          owed_next = owed_base + OWED_BITS'(2);
          spacing_next = length_beats - 9'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      spacing <= 9'd0;
    end else begin
      owed <= owed_next;
      spacing <= spacing_next;
    end
  end

  // CREDITS
  // A dropped packet gives its header queue credit back at once.
  assign credits_back = credits + 3'(credit_return) + 3'(drop_now);
  assign credits_taken = credits + 3'(credit_return) - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(HEADER_QUEUE_DEPTH);
    end else if (lookup_issue) begin
      credits <= credits_taken;
    end else begin
      credits <= credits_back;
    end
  end

  assign credit = (credits != 3'd0) || credit_return;

  // TABLE GAP
  // A waiting table request gets a sop slot with no lookup in it and none in the cycle before, which
  // frees the action table at once and every pool macro two cycles later.
  assign hold_pending_next = table_hold || (hold_pending && (lookup_issue || entry_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
    end else begin
      hold_pending <= hold_pending_next;
    end
  end

  // READY
  // Beats of a dropped packet and beats past B need no FIFO room.
  assign discard_next = !lookup_issue && (packet_drop || (middle_beat ? !more_beats : !expected_beat));

  // In the last cycle of a reset the state is still the old one, but every register is cleared at the
  // next edge, so in_ready rises with the first cycle out of reset whatever it was.
  always_comb begin
    if (packet_open_next) begin
      in_ready_next = room || discard_next;
    end else begin
      in_ready_next = room && pace && credit && !hold_pending_next && !(lookup_issue && in_eop);
    end
    in_ready_next = (rst || (in_ready_next && !zero_ahead)) && !rst_next;
  end

  always_ff @(posedge clk) begin
    in_ready <= in_ready_next;
  end

  // REGISTER STAGE
  always_ff @(posedge clk) begin
    if (zero_make) begin
      beat_data <= '0;
    end else begin
      beat_data <= in_data;
    end
    beat_eop <= in_eop;
    beat_empty <= in_empty;
    beat_last <= middle_beat && final_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_zero <= 1'b0;
      beat_within <= 1'b0;
    end else begin
      beat_valid <= packet_beat || zero_make;
      beat_zero <= zero_make;
      beat_within <= lookup_issue || zero_make || (middle_beat && expected_beat);
    end
  end

  // The sop beat is written before its drop decision is known, and is cancelled in the next cycle.
  assign beat_drop = first_cycle ? drop_now : packet_drop;
  assign beat_write = beat_valid && beat_within && (first_cycle || !packet_drop);

  // GATHER
  sre_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (!write_slot && beat_valid && beat_within),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst || write_slot) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= beat_valid && beat_within && !beat_drop;
    end
  end

  // WRITE SLOT
  assign write_first = write_slot && (gather_valid || beat_write);
  assign write_second = write_slot && gather_valid && beat_write;
  assign write_first_data = gather_valid ? gather_data : beat_data;
  assign write_second_data = beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_cancel <= 1'b0;
    end else begin
      write_cancel <= write_slot && beat_write && first_cycle && drop_now;
    end
  end

  // FRAMING CHECK
  // A packet has at most one framing fault: an early eop closes it, and beats past B are not checked.
  assign expected_empty = 6'd0 - sop_length[5:0];
  assign beat_is_last = first_cycle ? ((sop_length != 14'd0) && (sop_length <= 14'd64)) : beat_last;
  assign beat_fault = beat_valid && !beat_zero && !beat_drop
                   && ((beat_is_last && !beat_eop)
                    || (beat_is_last && beat_eop && (beat_empty != expected_empty))
                    || (!beat_is_last && beat_eop && beat_within));

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_action_error <= 1'b0;
      ev_framing_error <= 1'b0;
    end else begin
      ev_action_error <= entry_valid && entry_error;
      ev_framing_error <= (entry_valid && length_zero && !entry_error) || beat_fault;
    end
  end

  assign ev_packet_in = first_cycle;
  assign ev_bytes_in = sop_length;

endmodule
