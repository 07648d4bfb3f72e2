// Tredegar-SRE, the SRv6 encapsulation engine of one 400 GbE transmit port.
module tredegar_sre
  import sre_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // WEST
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [511:0]  in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [5:0]    in_empty,
  input  logic [10:0]   in_action,
  input  logic [13:0]   in_length,
  input  logic [19:0]   in_hash,

  // EAST
  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic          out_sop,
  output logic          out_eop,
  output logic [5:0]    out_empty,

  // NORTH
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // RESETS
  logic          core_rst;
  logic          core_rst_next;
  logic          core_reset_request;
  logic          core_reset_answer;
  logic          core_reset_seen;
  logic          ring_rst;
  logic          ring_rst_next;
  logic          ring_reset_request;
  logic          ring_reset_answer;
  logic          ring_reset_seen;

  // INGRESS AND LOOKUP
  logic          lookup_issue;
  logic          sop_slot;
  logic          entry_valid;
  logic          entry_error;
  logic [LIST_BITS-1:0] entry_n;
  logic          table_hold;

  // SEGMENT LIST AND HEADER
  logic          pool_read;
  logic          pool_read_second;
  logic [35:0]   pool_rows;
  logic [1023:0] bank_entries;
  logic          packet_valid;
  logic [1:0]    packet_rotate;
  logic [LIST_BITS-1:0] packet_list_length;
  logic          packet_compressed;
  logic [LIST_BITS-1:0] packet_entries;
  logic [13:0]   packet_length;
  logic [19:0]   packet_hash;
  logic [127:0]  template_source;
  logic [63:0]   template_locator;
  logic [7:0]    template_class;
  logic [7:0]    template_hops;
  logic [7:0]    template_next;
  logic [128*LIST_MAX-1:0] srh_entries;
  logic [127:0]  first_segment;
  logic          header_write;
  logic [8*HEADER_BYTES_MAX-1:0] header_bytes;
  logic          header_long;
  logic [1:0]    header_shift;
  logic [MORE_BITS-1:0] header_more;
  logic          header_spill;
  logic [5:0]    header_empty;
  logic [TOTAL_BITS-1:0] header_total;
  logic          head_valid;
  logic [511:0]  head_beat;
  logic          head_long;
  logic [1:0]    head_shift;
  logic [MORE_BITS-1:0] head_more;
  logic          head_spill;
  logic [5:0]    head_empty;
  logic [TOTAL_BITS-1:0] head_total;
  logic          head_step;
  logic          head_pop;
  logic          credit_return;

  // PAYLOAD
  logic          write_slot;
  logic          write_first;
  logic [511:0]  write_first_data;
  logic          write_second;
  logic [511:0]  write_second_data;
  logic          write_cancel;
  logic [7:0]    free_beats;
  logic          pay_valid;
  logic [511:0]  pay_data;
  logic          pay_take;

  // EGRESS
  logic          egress_ready;
  logic          beat_valid;
  logic [511:0]  beat_data;
  logic          beat_sop;
  logic          beat_eop;
  logic [5:0]    beat_empty;
  logic [TOTAL_BITS-1:0] beat_total;
  logic          out_fire_q;

  // COUNTER EVENTS
  logic          ev_packet_in;
  logic [13:0]   ev_bytes_in;
  logic          ev_action_error;
  logic          ev_framing_error;
  logic          ev_packet_out;
  logic [TOTAL_BITS-1:0] ev_bytes_out;
  logic          ev_stall;

  // TABLE ACCESS
  logic          ring_request;
  logic [1:0]    ring_table;
  logic [10:0]   ring_index;
  logic [1:0]    ring_command;
  logic [255:0]  ring_staging;
  logic          core_acknowledge;
  logic [255:0]  read_data;
  logic          snapshot_take;
  logic [335:0]  snapshot;
  logic          action_req;
  logic          action_write;
  logic [10:0]   action_index;
  logic [38:0]   action_wdata;
  logic          action_ack;
  logic [38:0]   action_rdata;
  logic          template_req;
  logic          template_write;
  logic [10:0]   template_index;
  logic [255:0]  template_wdata;
  logic          template_ack;
  logic [255:0]  template_rdata;
  logic          pool_req;
  logic          pool_write;
  logic [10:0]   pool_index;
  logic [127:0]  pool_wdata;
  logic          pool_ack;
  logic [127:0]  pool_rdata;

  // SCAN
  // The chains are stitched into the netlist after synthesis, which also drives scan_out.
  assign scan_out = '0;

  // RESET CONTROLLERS
  sre_reset_ctrl u_core_reset (
    .clk             (core_clk),
    .rst_n_pin       (core_rst_n),
    .peer_request    (ring_reset_request),
    .peer_answer     (ring_reset_answer),
    .request         (core_reset_request),
    .answer          (core_reset_answer),
    .peer_reset_seen (ring_reset_seen),
    .rst             (core_rst),
    .rst_next        (core_rst_next)
  );

  sre_reset_ctrl u_ring_reset (
    .clk             (ring_clk),
    .rst_n_pin       (ring_rst_n),
    .peer_request    (core_reset_request),
    .peer_answer     (core_reset_answer),
    .request         (ring_reset_request),
    .answer          (ring_reset_answer),
    .peer_reset_seen (core_reset_seen),
    .rst             (ring_rst),
    .rst_next        (ring_rst_next)
  );

  // INGRESS
  sre_ingress u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_next          (core_rst_next),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .in_empty          (in_empty),
    .in_length         (in_length),
    .lookup_issue      (lookup_issue),
    .sop_slot          (sop_slot),
    .entry_valid       (entry_valid),
    .entry_error       (entry_error),
    .entry_n           (entry_n),
    .credit_return     (credit_return),
    .out_valid         (out_valid),
    .out_fire_q        (out_fire_q),
    .table_hold        (table_hold),
    .write_slot        (write_slot),
    .write_first       (write_first),
    .write_first_data  (write_first_data),
    .write_second      (write_second),
    .write_second_data (write_second_data),
    .write_cancel      (write_cancel),
    .free_beats        (free_beats),
    .ev_packet_in      (ev_packet_in),
    .ev_bytes_in       (ev_bytes_in),
    .ev_action_error   (ev_action_error),
    .ev_framing_error  (ev_framing_error)
  );

  // LOOKUP
  sre_lookup u_lookup (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .sop_valid          (lookup_issue),
    .sop_slot           (sop_slot),
    .sop_action         (in_action),
    .sop_length         (in_length),
    .sop_hash           (in_hash),
    .entry_valid        (entry_valid),
    .entry_error        (entry_error),
    .entry_n            (entry_n),
    .pool_read          (pool_read),
    .pool_read_second   (pool_read_second),
    .pool_rows          (pool_rows),
    .packet_valid       (packet_valid),
    .packet_rotate      (packet_rotate),
    .packet_list_length (packet_list_length),
    .packet_compressed  (packet_compressed),
    .packet_entries     (packet_entries),
    .packet_length      (packet_length),
    .packet_hash        (packet_hash),
    .template_source    (template_source),
    .template_locator   (template_locator),
    .template_class     (template_class),
    .template_hops      (template_hops),
    .template_next      (template_next),
    .action_request     (action_req),
    .action_write       (action_write),
    .action_index       (action_index),
    .action_wdata       (action_wdata),
    .action_done        (action_ack),
    .action_rdata       (action_rdata),
    .template_request   (template_req),
    .template_write     (template_write),
    .template_index     (template_index[5:0]),
    .template_wdata     (template_wdata),
    .template_done      (template_ack),
    .template_rdata     (template_rdata)
  );

  // SEGMENT POOL
  sre_segment_pool u_pool (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .pool_read        (pool_read),
    .pool_read_second (pool_read_second),
    .pool_rows        (pool_rows),
    .bank_entries     (bank_entries),
    .pool_request     (pool_req),
    .pool_write       (pool_write),
    .pool_index       (pool_index),
    .pool_wdata       (pool_wdata),
    .pool_done        (pool_ack),
    .pool_rdata       (pool_rdata)
  );

  // REVERSAL
  sre_reversal u_reversal (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_rotate      (packet_rotate),
    .packet_list_length (packet_list_length),
    .packet_compressed  (packet_compressed),
    .bank_entries       (bank_entries),
    .srh_entries        (srh_entries),
    .first_segment      (first_segment)
  );

  // HEADER BUILDER
  sre_header_builder u_header (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .packet_valid      (packet_valid),
    .packet_compressed (packet_compressed),
    .packet_entries    (packet_entries),
    .packet_length     (packet_length),
    .packet_hash       (packet_hash),
    .template_source   (template_source),
    .template_locator  (template_locator),
    .template_class    (template_class),
    .template_hops     (template_hops),
    .template_next     (template_next),
    .srh_entries       (srh_entries),
    .first_segment     (first_segment),
    .header_write      (header_write),
    .header_bytes      (header_bytes),
    .header_long       (header_long),
    .header_shift      (header_shift),
    .header_more       (header_more),
    .header_spill      (header_spill),
    .header_empty      (header_empty),
    .header_total      (header_total)
  );

  // HEADER QUEUE
  sre_header_queue u_header_queue (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .header_write  (header_write),
    .header_bytes  (header_bytes),
    .header_long   (header_long),
    .header_shift  (header_shift),
    .header_more   (header_more),
    .header_spill  (header_spill),
    .header_empty  (header_empty),
    .header_total  (header_total),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_long     (head_long),
    .head_shift    (head_shift),
    .head_more     (head_more),
    .head_spill    (head_spill),
    .head_empty    (head_empty),
    .head_total    (head_total),
    .head_step     (head_step),
    .head_pop      (head_pop),
    .credit_return (credit_return)
  );

  // PAYLOAD FIFO
  sre_payload_fifo u_fifo (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .write_slot        (write_slot),
    .write_first       (write_first),
    .write_first_data  (write_first_data),
    .write_second      (write_second),
    .write_second_data (write_second_data),
    .write_cancel      (write_cancel),
    .free_beats        (free_beats),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_take          (pay_take)
  );

  // INSERTION
  sre_insertion u_insertion (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_long     (head_long),
    .head_shift    (head_shift),
    .head_more     (head_more),
    .head_spill    (head_spill),
    .head_empty    (head_empty),
    .head_total    (head_total),
    .head_step     (head_step),
    .head_pop      (head_pop),
    .payload_valid (pay_valid),
    .payload_data  (pay_data),
    .payload_take  (pay_take),
    .egress_ready  (egress_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_empty    (beat_empty),
    .beat_total    (beat_total)
  );

  // EGRESS
  sre_egress u_egress (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_next         (core_rst_next),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_empty       (beat_empty),
    .beat_total       (beat_total),
    .egress_ready     (egress_ready),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_empty        (out_empty),
    .out_fire_q       (out_fire_q),
    .event_packet_out (ev_packet_out),
    .event_bytes_out  (ev_bytes_out),
    .event_stall      (ev_stall)
  );

  // CONTROL RING
  sre_ring_node u_ring (
    .clk              (ring_clk),
    .rst              (ring_rst),
    .rst_next         (ring_rst_next),
    .scan_en          (scan_en),
    .core_reset_seen  (core_reset_seen),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_table       (ring_table),
    .ring_index       (ring_index),
    .ring_command     (ring_command),
    .ring_staging     (ring_staging),
    .core_acknowledge (core_acknowledge),
    .read_data        (read_data),
    .snapshot         (snapshot)
  );

  sre_table_access u_access (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ring_reset_seen  (ring_reset_seen),
    .ring_request     (ring_request),
    .ring_table       (ring_table),
    .ring_index       (ring_index),
    .ring_command     (ring_command),
    .ring_staging     (ring_staging),
    .core_acknowledge (core_acknowledge),
    .read_data        (read_data),
    .snapshot_take    (snapshot_take),
    .action_req       (action_req),
    .action_write     (action_write),
    .action_index     (action_index),
    .action_wdata     (action_wdata),
    .action_ack       (action_ack),
    .action_rdata     (action_rdata),
    .template_req     (template_req),
    .template_write   (template_write),
    .template_index   (template_index),
    .template_wdata   (template_wdata),
    .template_ack     (template_ack),
    .template_rdata   (template_rdata),
    .pool_req         (pool_req),
    .pool_write       (pool_write),
    .pool_index       (pool_index),
    .pool_wdata       (pool_wdata),
    .pool_ack         (pool_ack),
    .pool_rdata       (pool_rdata),
    .table_hold       (table_hold)
  );

  // COUNTERS
  sre_counters u_counters (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ev_packet_in     (ev_packet_in),
    .ev_bytes_in      (ev_bytes_in),
    .ev_packet_out    (ev_packet_out),
    .ev_bytes_out     (ev_bytes_out),
    .ev_action_error  (ev_action_error),
    .ev_framing_error (ev_framing_error),
    .ev_stall         (ev_stall),
    .snapshot_take    (snapshot_take),
    .snapshot         (snapshot)
  );

endmodule
