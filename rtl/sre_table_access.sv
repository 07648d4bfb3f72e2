// Core side of the control ring: performs table requests and counter snapshots.
module sre_table_access (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          ring_reset_seen,

  // ring node, held stable while the request toggle crosses
  input  logic          ring_request,       // request toggle, ring_clk domain
  input  logic [1:0]    ring_table,
  input  logic [10:0]   ring_index,
  input  logic [1:0]    ring_command,       // 1 write, 2 read, 3 snapshot
  input  logic [255:0]  ring_staging,
  output logic          core_acknowledge,   // acknowledge toggle, to the ring_clk domain
  output logic [255:0]  read_data,          // held until the next read

  output logic          snapshot_take,

  output logic          action_req,
  output logic          action_write,
  output logic [10:0]   action_index,
  output logic [38:0]   action_wdata,
  input  logic          action_ack,
  input  logic [38:0]   action_rdata,

  output logic          template_req,
  output logic          template_write,
  output logic [10:0]   template_index,
  output logic [255:0]  template_wdata,
  input  logic          template_ack,
  input  logic [255:0]  template_rdata,

  output logic          pool_req,
  output logic          pool_write,
  output logic [10:0]   pool_index,
  output logic [127:0]  pool_wdata,
  input  logic          pool_ack,
  input  logic [127:0]  pool_rdata,

  output logic          table_hold          // one-cycle pulse, ask the ingress for a gap
);

  localparam logic [1:0] TABLE_ACTION   = 2'd0;
  localparam logic [1:0] TABLE_TEMPLATE = 2'd1;
  localparam logic [1:0] COMMAND_WRITE    = 2'd1;
  localparam logic [1:0] COMMAND_READ     = 2'd2;
  localparam logic [1:0] COMMAND_SNAPSHOT = 2'd3;

  logic         request_synced;
  logic         request_seen;          // our copy of the request toggle
  logic         ring_reset_late;
  logic         handshake_clear;
  logic         request_edge;
  logic         pending;               // copied, not yet performed
  logic [1:0]   table_copy;
  logic [10:0]  index_copy;
  logic [1:0]   command_copy;
  logic [255:0] staging_copy;
  logic         copy_clk;
  logic         read_clk;
  logic         table_request;
  logic         access_ack;
  logic [255:0] access_rdata;
  logic         done;
  logic [1:0]   wait_count;

  // REQUEST SYNCHRONIZER
  sre_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (ring_request),
    .sync_out (request_synced)
  );

  // The ring clears its toggle at the edge on which its reset request changes, and the two synchronizers
  // may resolve one cycle apart. Holding the clear one cycle longer keeps the stale toggle from looking
  // like a new request.
  always_ff @(posedge clk) begin
    ring_reset_late <= ring_reset_seen;
  end

  assign handshake_clear = ring_reset_seen || ring_reset_late;
  assign request_edge = (request_synced != request_seen) && !handshake_clear && !rst;

  always_ff @(posedge clk) begin
    if (rst || handshake_clear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // REQUEST COPY
  // The ring holds these words from its toggle until our acknowledge, so the copy taken on the
  // synchronized edge is stable.
  sre_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (request_edge),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    table_copy <= ring_table;
    index_copy <= ring_index;
    command_copy <= ring_command;
    staging_copy <= ring_staging;
  end

  // PERFORM
  assign table_request = pending && (command_copy != COMMAND_SNAPSHOT);

  assign action_req = table_request && (table_copy == TABLE_ACTION);
  assign template_req = table_request && (table_copy == TABLE_TEMPLATE);
  assign pool_req = table_request && table_copy[1];

  assign action_write = (command_copy == COMMAND_WRITE);
  assign template_write = (command_copy == COMMAND_WRITE);
  assign pool_write = (command_copy == COMMAND_WRITE);

  assign action_index = index_copy;
  assign template_index = index_copy;
  assign pool_index = index_copy;

  assign action_wdata = staging_copy[38:0];
  assign template_wdata = staging_copy;
  assign pool_wdata = staging_copy[127:0];

  always_comb begin
    access_ack = 1'b0;
    access_rdata = 256'd0;
    if (table_request) begin
      case (table_copy)
        TABLE_ACTION: begin
          access_ack = action_ack;
          access_rdata = {217'd0, action_rdata};
        end
        TABLE_TEMPLATE: begin
          access_ack = template_ack;
          access_rdata = template_rdata;
        end
        default: begin
          access_ack = pool_ack;
          access_rdata = {128'd0, pool_rdata};
        end
      endcase
    end
  end

  assign snapshot_take = pending && (command_copy == COMMAND_SNAPSHOT) && !handshake_clear;
  assign done = snapshot_take || (access_ack && !handshake_clear);

  always_ff @(posedge clk) begin
    if (rst || handshake_clear) begin
      pending <= 1'b0;
    end else if (request_edge) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // READ DATA
  sre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_ack && (command_copy == COMMAND_READ)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_rdata;
  end

  // ACKNOWLEDGE
  // Our own reset leaves the toggle alone, because the ring may not yet see that reset and would take a
  // flip as a completion. The ring ends its command itself when it sees our reset request.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      core_acknowledge <= 1'b0;
    end else if (done && !rst) begin
      core_acknowledge <= !core_acknowledge;
    end
  end

  // TABLE HOLD
  // A request that keeps missing a free cycle asks again every four cycles.
  always_ff @(posedge clk) begin
    if (rst || !table_request || access_ack) begin
      wait_count <= 2'd0;
      table_hold <= 1'b0;
    end else begin
      wait_count <= wait_count + 2'd1;
      table_hold <= (wait_count == 2'd3);
    end
  end

endmodule
