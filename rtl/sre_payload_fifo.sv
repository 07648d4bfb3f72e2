// Payload FIFO of 128 beats in two single-port banks with alternating write and read slots.
module sre_payload_fifo
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // write side, from the ingress
  output logic          write_slot,       // this cycle writes
  input  logic          write_first,      // beats in stream order, in a write slot
  input  logic [511:0]  write_first_data,
  input  logic          write_second,
  input  logic [511:0]  write_second_data,
  input  logic          write_cancel,     // the cycle after a write slot: its last beat is not kept
  output logic [7:0]    free_beats,       // room left, in beats

  // read side, to the insertion
  output logic          pay_valid,
  output logic [511:0]  pay_data,
  input  logic          pay_take
);

  localparam int BUFFER_BEATS = 4;

  // SLOTS
  logic        slot;
  logic        read_slot;

  // WRITE SIDE
  logic [1:0]  written;              // beats written in the last write slot, not yet counted
  logic [1:0]  committed;
  logic        write_bank;           // bank of the next beat in stream order
  logic [5:0]  write_row [2];
  logic        even_write;
  logic        odd_write;
  logic [511:0] even_wdata;
  logic [511:0] odd_wdata;

  // READ SIDE
  logic [7:0]  stored;               // counted beats in the macros
  logic        cancel;
  logic        available_one;
  logic        available_two;
  logic [1:0]  read_count;
  logic        read_bank;            // bank of the next beat to read
  logic [5:0]  read_row [2];
  logic        even_read;
  logic        odd_read;
  logic [1:0]  landing;              // beats read in the last read slot, on rdata now
  logic        landing_bank;         // bank of the first of them

  // MACROS
  logic        even_ce;
  logic        odd_ce;
  logic [5:0]  even_addr;
  logic [5:0]  odd_addr;
  logic [511:0] even_rdata;
  logic [511:0] odd_rdata;

  // READ BUFFER
  logic [511:0] buffer [BUFFER_BEATS];
  logic [2:0]  buffer_count;
  logic [2:0]  kept;                 // entries left after this cycle's take
  logic        take;
  logic [511:0] landing_first;
  logic [511:0] landing_second;
  logic        buffer_clk [BUFFER_BEATS];
  logic        buffer_load [BUFFER_BEATS];
  logic        buffer_enable [BUFFER_BEATS];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  assign write_slot = !slot;
  assign read_slot = slot;

  // WRITE SLOT
  // The first beat goes to the bank of the next stream position and the second to the other bank.
  assign even_write = write_slot && (write_bank ? write_second : write_first);
  assign odd_write = write_slot && (write_bank ? write_first : write_second);
  assign even_wdata = write_bank ? write_second_data : write_first_data;
  assign odd_wdata = write_bank ? write_first_data : write_second_data;

  // A beat is counted in the read slot that follows its write, when the ingress knows whether the
  // packet was dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 2'd0;
    end else if (write_slot) begin
      written <= {1'b0, write_first} + {1'b0, write_second};
    end else begin
      written <= 2'd0;
    end
  end

  assign cancel = write_cancel && (written != 2'd0);
  assign committed = written - {1'b0, cancel};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      write_row[0] <= 6'd0;
      write_row[1] <= 6'd0;
    end else begin
      if (committed != 2'd0) begin
        write_row[write_bank] <= write_row[write_bank] + 6'd1;
      end
      if (committed == 2'd2) begin
        write_row[!write_bank] <= write_row[!write_bank] + 6'd1;
      end
      write_bank <= write_bank ^ committed[0];
    end
  end

  // READ SLOT
  // The beats counted in this slot may be read in it, so availability is formed without a full sum.
  assign available_one = (stored != 8'd0) || (written == 2'd2) || ((written == 2'd1) && !write_cancel);
  assign available_two = (stored >= 8'd2) || ((stored == 8'd1) && (written != 2'd0) && !cancel)
                      || ((stored == 8'd0) && (written == 2'd2) && !write_cancel);

  always_comb begin
    read_count = 2'd0;
    if (read_slot) begin
      if (available_two && (buffer_count <= 3'd2)) begin
        read_count = 2'd2;
      end else if (available_one && (buffer_count <= 3'd3)) begin
        read_count = 2'd1;
      end
    end
  end

  assign even_read = read_bank ? (read_count == 2'd2) : (read_count != 2'd0);
  assign odd_read = read_bank ? (read_count != 2'd0) : (read_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      read_row[0] <= 6'd0;
      read_row[1] <= 6'd0;
      stored <= 8'd0;
      landing <= 2'd0;
    end else begin
      if (even_read) begin
        read_row[0] <= read_row[0] + 6'd1;
      end
      if (odd_read) begin
        read_row[1] <= read_row[1] + 6'd1;
      end
      read_bank <= read_bank ^ read_count[0];
      stored <= stored + {6'd0, committed} - {6'd0, read_count};
      landing <= read_count;
    end
  end

  always_ff @(posedge clk) begin
    landing_bank <= read_bank;
  end

  // Room counts the beats written but not yet counted, so a dropped beat holds its place until cancelled.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_beats <= 8'(FIFO_BEATS);
    end else if (write_slot) begin
      free_beats <= free_beats - 8'(write_first) - 8'(write_second);
    end else begin
      free_beats <= free_beats + 8'(read_count) + 8'(cancel);
    end
  end

  // MACROS
  assign even_ce = even_write || even_read;
  assign odd_ce = odd_write || odd_read;
  assign even_addr = write_slot ? write_row[0] : read_row[0];
  assign odd_addr = write_slot ? write_row[1] : read_row[1];

  sre_sram_64x256 u_even_lo (
    .clk   (clk),
    .ce    (even_ce),
    .we    (write_slot),
    .addr  (even_addr),
    .wdata (even_wdata[255:0]),
    .rdata (even_rdata[255:0])
  );

  sre_sram_64x256 u_even_hi (
    .clk   (clk),
    .ce    (even_ce),
    .we    (write_slot),
    .addr  (even_addr),
    .wdata (even_wdata[511:256]),
    .rdata (even_rdata[511:256])
  );

  sre_sram_64x256 u_odd_lo (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (write_slot),
    .addr  (odd_addr),
    .wdata (odd_wdata[255:0]),
    .rdata (odd_rdata[255:0])
  );

  sre_sram_64x256 u_odd_hi (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (write_slot),
    .addr  (odd_addr),
    .wdata (odd_wdata[511:256]),
    .rdata (odd_rdata[511:256])
  );

  // READ BUFFER
  // Entry 0 is the head. A take moves the others down, and beats from the macros fill in behind.
  assign take = pay_take && pay_valid;
  assign kept = buffer_count - {2'd0, take};
  assign landing_first = landing_bank ? odd_rdata : even_rdata;
  assign landing_second = landing_bank ? even_rdata : odd_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= kept + {1'b0, landing};
    end
  end

  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_buffer
    assign buffer_load[i] = ((kept == 3'(i)) && (landing != 2'd0))
                         || ((kept + 3'd1 == 3'(i)) && (landing == 2'd2));
    assign buffer_enable[i] = buffer_load[i] || (take && (3'(i) + 3'd1 < buffer_count));

    sre_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (buffer_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    logic [511:0] entry;

    assign buffer[i] = entry;

    if (i == BUFFER_BEATS - 1) begin : g_last
      always_ff @(posedge buffer_clk[i]) begin
        if (kept == 3'(i)) begin
          entry <= landing_first;
        end else begin
          entry <= landing_second;
        end
      end
    end else begin : g_inner
      always_ff @(posedge buffer_clk[i]) begin
        if (!buffer_load[i]) begin
          entry <= buffer[i + 1];
        end else if (kept == 3'(i)) begin
          entry <= landing_first;
        end else begin
          entry <= landing_second;
        end
      end
    end
  end

  assign pay_valid = (buffer_count != 3'd0);
  assign pay_data = buffer[0];

endmodule
