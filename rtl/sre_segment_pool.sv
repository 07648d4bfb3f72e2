// Segment pool of eight 256x128 macros in four banks, with the bank registers.
module sre_segment_pool (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // READS
  input  logic          pool_read,
  input  logic          pool_read_second,
  input  logic [35:0]   pool_rows,
  output logic [1023:0] bank_entries,        // read 1 banks 0 to 3, then read 2 banks 0 to 3

  // TABLE ACCESS
  input  logic          pool_request,
  input  logic          pool_write,
  input  logic [10:0]   pool_index,
  input  logic [127:0]  pool_wdata,
  output logic          pool_done,
  output logic [127:0]  pool_rdata
);

  // TABLE ACCESS
  // Entry e lies in bank e mod 4, macro e div 1024 of the bank, row (e div 4) mod 256.
  // A request waits only while a read uses the same macro of the same bank.
  logic [1:0] table_bank;
  logic       table_half;
  logic [7:0] table_row;
  logic [3:0] read_half;
  logic       conflict;
  logic       perform;
  logic       done_q;
  logic [1:0] done_bank_q;
  logic       done_half_q;

  assign table_bank = pool_index[1:0];
  assign table_half = pool_index[10];
  assign table_row  = pool_index[9:2];

  for (genvar b = 0; b < 4; b++) begin : g_half
    assign read_half[b] = pool_rows[9 * b + 8];
  end

  assign conflict = pool_read & (read_half[table_bank] == table_half);
  assign perform  = pool_request & ~done_q & ~conflict;

  // READ STROBES
  logic       first_q;
  logic       second_q;
  logic [3:0] half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      first_q  <= pool_read & ~pool_read_second;
      second_q <= pool_read & pool_read_second;
      done_q   <= perform;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_read) begin
      half_q <= read_half;
    end
    if (perform) begin
      done_bank_q <= table_bank;
      done_half_q <= table_half;
    end
  end

  // BANKS
  logic [127:0] data_low  [4];
  logic [127:0] data_high [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       table_low;
    logic       table_high;
    logic [7:0] read_row;
    logic [127:0] selected;
    logic [127:0] entry1_q;
    logic [127:0] entry2_q;
    logic         entry1_clk;
    logic         entry2_clk;

    assign table_low  = perform & (table_bank == 2'(b)) & ~table_half;
    assign table_high = perform & (table_bank == 2'(b)) & table_half;
    assign read_row   = pool_rows[9 * b +: 8];

    sre_sram_256x128 u_lo (
      .clk   (clk),
      .ce    ((pool_read & ~read_half[b]) | table_low),
      .we    (table_low & pool_write),
      .addr  (table_low ? table_row : read_row),
      .wdata (pool_wdata),
      .rdata (data_low[b])
    );

    sre_sram_256x128 u_hi (
      .clk   (clk),
      .ce    ((pool_read & read_half[b]) | table_high),
      .we    (table_high & pool_write),
      .addr  (table_high ? table_row : read_row),
      .wdata (pool_wdata),
      .rdata (data_high[b])
    );

    // Bank registers, loaded in the cycle after each read.
    assign selected = half_q[b] ? data_high[b] : data_low[b];

    sre_clock_gate u_entry1_gate (
      .clk       (clk),
      .enable    (first_q),
      .scan_en   (scan_en),
      .gated_clk (entry1_clk)
    );

    sre_clock_gate u_entry2_gate (
      .clk       (clk),
      .enable    (second_q),
      .scan_en   (scan_en),
      .gated_clk (entry2_clk)
    );

    always_ff @(posedge entry1_clk) begin
      entry1_q <= selected;
    end

    always_ff @(posedge entry2_clk) begin
      entry2_q <= selected;
    end

    assign bank_entries[128 * b +: 128]       = entry1_q;
    assign bank_entries[128 * (b + 4) +: 128] = entry2_q;
  end

  assign pool_done  = done_q;
  assign pool_rdata = done_half_q ? data_high[done_bank_q] : data_low[done_bank_q];

endmodule
