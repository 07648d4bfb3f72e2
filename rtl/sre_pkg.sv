// Sizes shared by the Tredegar-SRE units.
package sre_pkg;

  localparam int LIST_MAX = 6;                             // longest segment list, set from the instance ledger
  localparam int LAT = 8;                                  // sop in to first beat out, cycles
  localparam int HEADER_QUEUE_DEPTH = 5;
  localparam int FIFO_BEATS = 128;

  // LIST AND HEADER
  localparam int LIST_BITS = $clog2(LIST_MAX + 1);         // width of L and n once accepted
  localparam int PACKED_MAX = (LIST_MAX + 3) / 4;          // SRH entries of a compressed list
  localparam int HEADER_BYTES_MAX = 48 + 16 * LIST_MAX;

  // PACKET AND OUTPUT
  localparam int PACKET_BYTES_MAX = 16383;
  localparam int TOTAL_BITS = $clog2(PACKET_BYTES_MAX + HEADER_BYTES_MAX + 1);             // P + H
  localparam int MORE_BITS = $clog2((PACKET_BYTES_MAX + HEADER_BYTES_MAX - 65) / 64 + 1);  // beats after the second

  localparam logic [15:0] RING_ID = 16'h5352;

endpackage
