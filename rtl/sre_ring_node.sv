// Control ring stage with the register file, table staging and counter snapshot.
module sre_ring_node
  import sre_pkg::*;
(
  input  logic          clk,                // ring_clk
  input  logic          rst,
  input  logic          rst_next,
  input  logic          scan_en,
  input  logic          core_reset_seen,

  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  // to the core, held while busy
  output logic          ring_request,       // request toggle
  output logic [1:0]    ring_table,
  output logic [10:0]   ring_index,
  output logic [1:0]    ring_command,       // 1 write, 2 read, 3 snapshot
  output logic [255:0]  ring_staging,

  // from the core, held until the next acknowledge
  input  logic          core_acknowledge,   // acknowledge toggle, core_clk domain
  input  logic [255:0]  read_data,
  input  logic [335:0]  snapshot
);

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_TABLE   = 8'h02;
  localparam logic [7:0] ADDRESS_INDEX   = 8'h03;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h05;
  localparam logic [1:0] TABLE_NONE       = 2'd3;
  localparam logic [1:0] COMMAND_WRITE    = 2'd1;
  localparam logic [1:0] COMMAND_READ     = 2'd2;
  localparam logic [1:0] COMMAND_SNAPSHOT = 2'd3;

  // FRAME PARSER
  logic        idle_before;         // valid was low in the last cycle out of reset
  logic        command_open;        // the last word was taken as a command
  logic        command_write;
  logic        command_here;        // its hop count was zero
  logic [7:0]  command_address;
  logic        take_command;
  logic        take_data;
  logic        access_write;
  logic        access_read;
  logic [5:0]  hop_count;

  // REGISTER FILE
  logic [15:0] scratch;
  logic        busy;
  logic        dropped;
  logic        error;
  logic        overrun;
  logic [15:0] register_value;
  logic [511:0] snapshot_words;     // padded, so that 0x35 to 0x3F read 0

  // HANDSHAKE
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        complete;
  logic        write_table;
  logic        write_index;
  logic        write_command;
  logic        write_status;
  logic        write_staging;
  logic        launch;
  logic        table_command;
  logic        snapshot_command;
  logic        staging_clk;
  logic        snapshot_clk;
  logic [335:0] snapshot_copy;

  // FRAME PARSER
  assign hop_count = ring_in_data[15:10];
  assign take_command = ring_in_valid && idle_before && !rst;
  assign take_data = ring_in_valid && command_open && !rst;
  assign access_write = take_data && command_here && command_write;
  assign access_read = take_data && command_here && !command_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_before <= 1'b0;
      command_open <= 1'b0;
    end else begin
      idle_before <= !ring_in_valid;
      command_open <= take_command;
    end
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      command_write <= ring_in_data[9];
      command_here <= (hop_count == 6'd0);
      command_address <= ring_in_data[7:0];
    end
  end

  // RING STAGE
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid && !rst && !rst_next;
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      ring_out_data <= {hop_count - 6'd1, ring_in_data[9:0]};
    end else if (access_read) begin
      ring_out_data <= register_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // REGISTER READ
  assign snapshot_words = {176'd0, snapshot_copy};

  always_comb begin
    register_value = 16'd0;
    case (command_address)
      ADDRESS_ID: begin
        register_value = RING_ID;
      end
      ADDRESS_SCRATCH: begin
        register_value = scratch;
      end
      ADDRESS_TABLE: begin
        register_value = {14'd0, ring_table};
      end
      ADDRESS_INDEX: begin
        register_value = {5'd0, ring_index};
      end
      ADDRESS_STATUS: begin
        register_value = {12'd0, overrun, error, dropped, busy};
      end
      default: begin
        if (command_address[7:4] == 4'h1) begin
          register_value = ring_staging[16*command_address[3:0] +: 16];
        end else if (command_address[7:5] == 3'b001) begin
          register_value = snapshot_words[16*command_address[4:0] +: 16];
        end
      end
    endcase
  end

  // REGISTER WRITE
  assign write_table = access_write && (command_address == ADDRESS_TABLE) && !busy;
  assign write_index = access_write && (command_address == ADDRESS_INDEX) && !busy;
  assign write_command = access_write && (command_address == ADDRESS_COMMAND) && !busy;
  assign write_status = access_write && (command_address == ADDRESS_STATUS);
  assign write_staging = access_write && (command_address[7:4] == 4'h1) && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 16'd0;
    end else if (access_write && (command_address == ADDRESS_SCRATCH)) begin
      scratch <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_table <= 2'd0;
      ring_index <= 11'd0;
    end else begin
      if (write_table) begin
        ring_table <= ring_in_data[1:0];
      end
      if (write_index) begin
        ring_index <= ring_in_data[10:0];
      end
    end
  end

  // COMMANDS
  // A command is launched to the core only while the core is out of reset. Otherwise it completes at
  // once, with error for TABLE = 3 and with dropped while the core is seen in reset.
  assign table_command = write_command
                      && ((ring_in_data == 16'(COMMAND_WRITE)) || (ring_in_data == 16'(COMMAND_READ)));
  assign snapshot_command = write_command && (ring_in_data == 16'(COMMAND_SNAPSHOT));
  assign launch = ((table_command && (ring_table != TABLE_NONE)) || snapshot_command) && !core_reset_seen;

  sre_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign complete = busy && (acknowledge_synced != acknowledge_seen) && !core_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_request <= 1'b0;
      ring_command <= 2'd0;
      busy <= 1'b0;
    end else if (core_reset_seen) begin
      ring_request <= 1'b0;
      busy <= 1'b0;
    end else if (launch) begin
      ring_request <= !ring_request;
      ring_command <= ring_in_data[1:0];
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
      error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if ((core_reset_seen && (busy || table_command || snapshot_command))) begin
        dropped <= 1'b1;
      end else if (write_status && ring_in_data[1]) begin
        dropped <= 1'b0;
      end
      if (table_command && (ring_table == TABLE_NONE)) begin
        error <= 1'b1;
      end else if (write_status && ring_in_data[2]) begin
        error <= 1'b0;
      end
      if (access_write && busy
          && ((command_address == ADDRESS_TABLE) || (command_address == ADDRESS_INDEX)
              || (command_address == ADDRESS_COMMAND) || (command_address[7:4] == 4'h1))) begin
        overrun <= 1'b1;
      end else if (write_status && ring_in_data[3]) begin
        overrun <= 1'b0;
      end
    end
  end

  // STAGING WORDS
  // Written one word at a time from the ring, or all at once by a completed table read.
  sre_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (rst || write_staging || (complete && (ring_command == COMMAND_READ))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_staging
    always_ff @(posedge staging_clk) begin
      if (rst) begin
        ring_staging[16 * k +: 16] <= 16'd0;
      end else if (complete && (ring_command == COMMAND_READ)) begin
        ring_staging[16 * k +: 16] <= read_data[16 * k +: 16];
      end else if (write_staging && (command_address[3:0] == 4'(k))) begin
        ring_staging[16 * k +: 16] <= ring_in_data;
      end
    end
  end

  // SNAPSHOT COPY
  sre_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (rst || (complete && (ring_command == COMMAND_SNAPSHOT))),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_copy <= 336'd0;
    end else if (complete && (ring_command == COMMAND_SNAPSHOT)) begin
      snapshot_copy <= snapshot;
    end
  end

endmodule
