// Header insertion and payload realignment.
module sre_insertion
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // HEADER QUEUE
  input  logic         head_valid,
  input  logic [511:0] head_beat,
  input  logic         head_long,
  input  logic [1:0]   head_shift,
  input  logic [MORE_BITS-1:0] head_more,
  input  logic         head_spill,
  input  logic [5:0]   head_empty,
  input  logic [TOTAL_BITS-1:0] head_total,
  output logic         head_step,
  output logic         head_pop,

  // PAYLOAD FIFO
  input  logic         payload_valid,
  input  logic [511:0] payload_data,
  output logic         payload_take,

  // EGRESS
  input  logic         egress_ready,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [5:0]   beat_empty,
  output logic [TOTAL_BITS-1:0] beat_total
);

  // BEAT STATE
  // The registers below describe the beat that goes out next. Exactly one of the
  // four phase bits is set.
  logic        at_first_q;        // header beat 0, waits for a head entry
  logic        at_header_q;       // header beat 1 of a long header
  logic        at_tail_q;         // first payload beat, header tail in the low lanes
  logic        at_body_q;         // later payload beats, residue in the low lanes
  logic        last_q;
  logic        take_q;            // the beat consumes a payload beat
  logic        step_q;            // the beat uses the head entry
  logic        pop_q;             // and uses it for the last time
  logic [MORE_BITS-1:0] count_q;  // beats after this one

  // PACKET
  logic [1:0]  shift_q;
  logic        spill_q;
  logic [5:0]  empty_q;
  logic [TOTAL_BITS-1:0] total_q;
  logic [63:0] keep_q;            // bytes of the last beat within the packet

  logic [383:0] residue_q;        // lanes 1 to 3 of the last payload beat taken

  logic        emit;
  logic        next_first;
  logic        next_header;
  logic        next_tail;
  logic        next_body;
  logic        next_last;
  logic        next_take;
  logic        next_step;
  logic        next_pop;
  logic [MORE_BITS-1:0] next_count;
  logic [1:0]  next_shift;
  logic        next_spill;
  logic [63:0] next_keep;
  logic [63:0] head_keep;
  logic [3:0]  tail_lanes;
  logic        first_pop;
  logic        packet_clk;
  logic [3:0]  select_clk;

  // BEAT TRANSFER
  assign emit = egress_ready & (head_valid | ~at_first_q) & (payload_valid | ~take_q);

  assign first_pop = ~head_long & (head_shift == 2'd0);

  assign head_step    = emit & (at_first_q | step_q);
  assign head_pop     = emit & (at_first_q ? first_pop : pop_q);
  assign payload_take = emit & take_q;

  // NEXT BEAT
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      head_keep[i] = (7'(i) + 7'(head_empty)) < 7'd64;
    end
  end

  assign next_first  = last_q;
  assign next_header = ~last_q & at_first_q & head_long;
  assign next_tail   = ~last_q & ((at_first_q & ~head_long) | at_header_q);
  assign next_body   = ~last_q & (at_tail_q | at_body_q);

  assign next_shift = at_first_q ? head_shift : shift_q;
  assign next_spill = at_first_q ? head_spill : spill_q;
  assign next_keep  = at_first_q ? head_keep : keep_q;
  assign next_count = at_first_q ? head_more : count_q - MORE_BITS'(1);
  assign next_last  = ~last_q & (at_first_q ? (head_more == '0) : (count_q == MORE_BITS'(1)));

  always_comb begin
    case (next_shift)
      2'd0:    tail_lanes = 4'b0000;
      2'd1:    tail_lanes = 4'b0001;
      2'd2:    tail_lanes = 4'b0011;
      default: tail_lanes = 4'b0111;
    endcase
  end

  assign next_take = next_tail | (next_body & ~(next_last & next_spill));
  assign next_step = next_header | (next_tail & (next_shift != 2'd0));
  assign next_pop  = (next_header & (next_shift == 2'd0)) | (next_tail & (next_shift != 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      at_first_q  <= 1'b1;
      at_header_q <= 1'b0;
      at_tail_q   <= 1'b0;
      at_body_q   <= 1'b0;
      last_q      <= 1'b0;
      take_q      <= 1'b0;
      step_q      <= 1'b0;
      pop_q       <= 1'b0;
    end else if (emit) begin
      at_first_q  <= next_first;
      at_header_q <= next_header;
      at_tail_q   <= next_tail;
      at_body_q   <= next_body;
      last_q      <= next_last;
      take_q      <= next_take;
      step_q      <= next_step;
      pop_q       <= next_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      count_q <= next_count;
    end
  end

  sre_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (emit & at_first_q),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    shift_q <= head_shift;
    spill_q <= head_spill;
    empty_q <= head_empty;
    total_q <= head_total;
    keep_q  <= head_keep;
  end

  // RESIDUE
  for (genvar lane = 1; lane < 4; lane++) begin : g_residue
    logic         residue_clk;
    logic [127:0] lane_q;

    sre_clock_gate u_residue_gate (
      .clk       (clk),
      .enable    (payload_take),
      .scan_en   (scan_en),
      .gated_clk (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
      lane_q <= payload_data[128 * lane +: 128];
    end

    assign residue_q[128 * (lane - 1) +: 128] = lane_q;
  end

  // BYTE LANES
  // The select registers keep their synchronous reset, so their gates also open while rst is high.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sre_clock_gate u_select_gate (
      .clk       (clk),
      .enable    (emit | rst),
      .scan_en   (scan_en),
      .gated_clk (select_clk[lane])
    );
  end

  // Every output byte has its own one-hot select of five sources: the header beat
  // and the four shift positions. The selects are registers loaded one beat
  // ahead, so the 512 multiplexers never wait on the packet length. All selects
  // low gives a zero byte above the end of the packet.
  for (genvar i = 0; i < 64; i++) begin : g_byte
    localparam int LANE = i / 16;

    logic [4:0] select_q;         // header, then shift 0 to 3
    logic [4:0] select_next;
    logic [7:0] source [4];
    logic       use_header;
    logic       kept;

    assign use_header = next_first | next_header | (next_tail & tail_lanes[LANE]);
    assign kept     = ~next_last | next_keep[i];

    always_comb begin
      select_next[0] = use_header;
      for (int x = 0; x < 4; x++) begin
        select_next[x + 1] = ~use_header & kept & (next_shift == 2'(x));
      end
    end

    always_ff @(posedge select_clk[LANE]) begin
      if (rst) begin
        select_q <= 5'b00001;
      end else begin
        select_q <= select_next;
      end
    end

    // Shift x puts payload byte i - 16x here, or for the low lanes the residue
    // byte i + 64 - 16x of the previous payload beat.
    for (genvar x = 0; x < 4; x++) begin : g_source
      if (x <= LANE) begin : g_payload
        assign source[x] = payload_data[8 * (i - 16 * x) +: 8];
      end else begin : g_residue
        assign source[x] = residue_q[8 * (i + 48 - 16 * x) +: 8];
      end
    end

    assign beat_data[8 * i +: 8] = ({8{select_q[0]}} & head_beat[8 * i +: 8])
                                 | ({8{select_q[1]}} & source[0])
                                 | ({8{select_q[2]}} & source[1])
                                 | ({8{select_q[3]}} & source[2])
                                 | ({8{select_q[4]}} & source[3]);
  end

  // EGRESS
  assign beat_valid = emit;
  assign beat_sop   = at_first_q;
  assign beat_eop   = last_q;
  assign beat_empty = {6{last_q}} & empty_q;
  assign beat_total = total_q;

endmodule
