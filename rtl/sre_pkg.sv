// Sizes shared by the Tredegar-SRE units.
package sre_pkg;

  localparam int LIST_MAX = 8;                             // longest segment list
  localparam int LAT = 8;                                  // sop in to first beat out, cycles
  localparam int HEADER_QUEUE_DEPTH = 5;
  localparam int HEADER_BYTES_MAX = 48 + 16 * LIST_MAX;    // 176
  localparam int FIFO_BEATS = 128;

  localparam logic [15:0] RING_ID = 16'h5352;

endpackage
