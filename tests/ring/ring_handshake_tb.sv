`timescale 1ns/1ps
module ring_handshake_tb;

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_TABLE   = 8'h02;
  localparam logic [7:0] ADDRESS_INDEX   = 8'h03;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h05;
  localparam logic [7:0] ADDRESS_DATA    = 8'h10;
  localparam logic [15:0] RING_ID = 16'h5352;
  localparam logic [15:0] TABLE_TEMPLATES = 16'd1;
  localparam logic [15:0] COMMAND_WRITE    = 16'd1;
  localparam logic [15:0] COMMAND_READ     = 16'd2;
  localparam logic [15:0] COMMAND_SNAPSHOT = 16'd3;
  localparam logic [15:0] STATUS_CLEAR   = 16'h000E;
  localparam int RING_STEP_LIMIT = 400000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic in_ready;
  logic out_valid;
  logic [511:0] out_data;
  logic out_sop;
  logic out_eop;
  logic [5:0] out_empty;
  logic [15:0] scan_out;

  real core_period = 0.909;
  int seed = 1;
  int errors = 0;
  int ring_steps = 0;
  int behind_checks = 0;
  int reset_trials = 0;
  int outcomes[string];             // how the resets in mid-handshake ended
  logic [255:0] templates[int];     // entries of the template table as written

  // CLOCKS
  // The core period changes between parts of the run, and the ring clock keeps its own phase.
  initial forever begin
    #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  tredegar_sre dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        ('0),
    .in_sop         (1'b0),
    .in_eop         (1'b0),
    .in_empty       ('0),
    .in_action      ('0),
    .in_length      ('0),
    .in_hash        ('0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_empty      (out_empty),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  function automatic void fail(string what);
    errors++;
    $display("ERROR in ring cycle %0d: %s", ring_steps, what);
  endfunction

  function automatic logic [255:0] random_entry();
    logic [255:0] entry;
    for (int k = 0; k < 8; k++) begin
      entry[32 * k +: 32] = $urandom;
    end
    return entry;
  endfunction

  // RING WORDS
  // A word is driven after a falling edge of ring_clk, and the word that leaves for it is read at the next
  // falling edge, one ring cycle later.
  task automatic step(input logic valid, input logic [15:0] data, output logic seen_valid, output logic [15:0] seen_data);
    ring_in_valid = valid;
    ring_in_data = data;
    @(negedge ring_clk);
    seen_valid = ring_out_valid;
    seen_data = ring_out_data;
    ring_steps++;
    if (ring_steps > RING_STEP_LIMIT) begin
      fail("watchdog: the run takes too many ring cycles");
      finish_run();
    end
  endtask

  task automatic idle();
    logic seen_valid;
    logic [15:0] seen_data;
    step(1'b0, 16'($urandom), seen_valid, seen_data);
    if (seen_valid !== 1'b0) begin
      fail("ring_out_valid high one cycle after an idle word");
    end
  endtask

  // One frame to this node (hop count 0) with one idle cycle behind it, so that a frame sent next is right
  // behind it. The reply is the data word as it left the node.
  task automatic frame(input logic write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] reply);
    logic seen_valid;
    logic [15:0] seen_data;
    logic [15:0] command_word;
    command_word = {6'd0, write, 1'b0, address};
    step(1'b1, command_word, seen_valid, seen_data);
    if (seen_valid !== 1'b1 || seen_data !== {6'd63, command_word[9:0]}) begin
      fail($sformatf("command word %h left as %b/%h", command_word, seen_valid, seen_data));
    end
    step(1'b1, data, seen_valid, seen_data);
    if (seen_valid !== 1'b1) begin
      fail($sformatf("data word of the frame to 0x%02h left with valid %b", address, seen_valid));
    end
    if (write && seen_data !== data) begin
      fail($sformatf("data word %h of a write to 0x%02h left as %h", data, address, seen_data));
    end
    reply = seen_data;
    idle();
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] reply;
    frame(1'b1, address, value, reply);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] value);
    frame(1'b0, address, 16'($urandom), value);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // STATUS is read until busy clears.
  task automatic wait_idle(output logic [15:0] status);
    int polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] === 1'b1 && polls < 2000);
    if (status[0] !== 1'b0) begin
      fail($sformatf("busy did not clear, STATUS %h", status));
    end
  endtask

  // BUSY BEHIND A COMMAND
  // A frame right behind a launched command finds busy set. With no core reset on the way, STATUS then reads
  // busy alone, and a write to INDEX is ignored and sets overrun. Near a core reset the command may instead have
  // ended with dropped, and dropped may also be left from an earlier command. Overrun stays clear, so the
  // command was not ignored.
  typedef enum {CORE_RUNNING, CORE_RESET_NEAR, CORE_RESET_NEAR_DROPPED} core_state_t;

  task automatic command_behind(input logic [15:0] command, input core_state_t core_state, output logic launched);
    logic [15:0] reply;
    logic [15:0] status;
    logic [15:0] index;
    bit index_behind = ($urandom % 3 == 0) && core_state == CORE_RUNNING;
    behind_checks++;
    if (index_behind) begin
      register_read(ADDRESS_INDEX, index);
    end
    register_write(ADDRESS_COMMAND, command);
    if (index_behind) begin
      register_write(ADDRESS_INDEX, index ^ 16'h0015);
      wait_idle(status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("STATUS %h after a command %0d with an INDEX write right behind it", status, command));
      end
      register_expect(ADDRESS_INDEX, index, "INDEX written right behind a command");
      register_write(ADDRESS_STATUS, STATUS_CLEAR);
      launched = 1'b1;
      return;
    end
    register_read(ADDRESS_STATUS, reply);
    case (core_state)
      CORE_RUNNING: begin
        if (reply[3:0] !== 4'b0001) begin
          fail($sformatf("STATUS %h right behind command %0d at core period %.3f ns", reply, command, core_period));
        end
      end
      CORE_RESET_NEAR: begin
        if (reply[3:0] !== 4'b0001 && reply[3:0] !== 4'b0010) begin
          fail($sformatf("STATUS %h right behind command %0d near a core reset", reply, command));
        end
      end
      default: begin
        if (reply[3:2] !== 2'b00 || reply[1:0] === 2'b00) begin
          fail($sformatf("STATUS %h right behind command %0d near a core reset", reply, command));
        end
      end
    endcase
    launched = reply[0];
  endtask

  // TEMPLATE TABLE
  task automatic stage(input logic [10:0] index, input logic [255:0] entry);
    register_write(ADDRESS_TABLE, TABLE_TEMPLATES);
    register_write(ADDRESS_INDEX, {5'd0, index});
    for (int k = 0; k < 16; k++) begin
      register_write(ADDRESS_DATA + 8'(k), entry[16 * k +: 16]);
    end
  endtask

  task automatic staging_read(output logic [255:0] entry);
    for (int k = 0; k < 16; k++) begin
      register_read(ADDRESS_DATA + 8'(k), entry[16 * k +: 16]);
    end
  endtask

  task automatic template_write(input logic [10:0] index, input logic [255:0] entry);
    logic [15:0] status;
    logic launched;
    stage(index, entry);
    command_behind(COMMAND_WRITE, CORE_RUNNING, launched);
    wait_idle(status);
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("STATUS %h after a template write", status));
    end
    templates[index[5:0]] = entry;
  endtask

  // The staging words are filled with other values first, so that a read that does not replace them shows.
  task automatic template_check(input logic [10:0] index, input string what);
    logic [255:0] entry;
    logic [15:0] status;
    logic launched;
    stage(index, ~templates[index[5:0]]);
    command_behind(COMMAND_READ, CORE_RUNNING, launched);
    wait_idle(status);
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("STATUS %h after a template read", status));
    end
    staging_read(entry);
    if (entry !== templates[index[5:0]]) begin
      fail($sformatf("%s: template %0d reads %h, written %h", what, index, entry, templates[index[5:0]]));
    end
  endtask

  task automatic snapshot();
    logic [15:0] status;
    logic launched;
    command_behind(COMMAND_SNAPSHOT, CORE_RUNNING, launched);
    wait_idle(status);
    if (status[2:0] !== 3'b000) begin
      fail($sformatf("STATUS %h after a snapshot", status));
    end
  endtask

  task automatic commands_at_period(input real period, input int count);
    core_period = period;
    repeat (4) idle();
    for (int trial = 0; trial < count; trial++) begin
      logic [10:0] index = 11'($urandom % 64);
      repeat ($urandom % 4) idle();
      case ($urandom % 3)
        0: snapshot();
        1: template_write(index, random_entry());
        default: begin
          if (!templates.exists(index[5:0])) begin
            template_write(index, random_entry());
          end
          template_check(index, "read back");
        end
      endcase
    end
  endtask

  // CORE RESET IN MID-HANDSHAKE
  // The core pin falls at a random time around a template write. The next command, a read of the entry, goes out
  // in the first ring cycle after in_ready rises again. It must not be ignored, and it completes at once with
  // dropped while the ring still sees the core in reset. The entry holds the new word, or the old one if the
  // write was dropped.
  task automatic core_reset_trial();
    logic [10:0] index = 11'($urandom % 64);
    logic [255:0] previous;
    logic [255:0] entry = random_entry();
    logic [255:0] seen;
    logic [15:0] status;
    logic launched;
    logic old_allowed;
    logic core_back = 1'b0;
    int tries;
    real delay = real'($urandom % 16000) / 1000.0;
    real width = core_period * (1.3 + real'($urandom % 12));
    reset_trials++;
    if (!templates.exists(index[5:0])) begin
      template_write(index, random_entry());
    end
    previous = templates[index[5:0]];
    stage(index, entry);
    register_write(ADDRESS_STATUS, STATUS_CLEAR);
    fork
      begin
        #(delay);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
        // the core is in reset from the third edge after the pin rises
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        if (in_ready !== 1'b0) begin
          fail("in_ready high during a core reset");
        end
        wait (in_ready === 1'b1);
        core_back = 1'b1;
      end
      begin
        command_behind(COMMAND_WRITE, CORE_RESET_NEAR, launched);
        while (!core_back) begin
          idle();
        end
      end
    join

    // The first read may also carry the write's dropped, so only a read that was launched ends the loop.
    tries = 0;
    old_allowed = 1'b0;
    do begin
      command_behind(COMMAND_READ, tries == 0 ? CORE_RESET_NEAR_DROPPED : CORE_RESET_NEAR, launched);
      wait_idle(status);
      if (tries == 0) begin
        old_allowed = status[1];
      end else if (launched && status[1] !== 1'b0) begin
        fail($sformatf("STATUS %h after a read launched once the core was out of reset", status));
      end
      if (status[2] !== 1'b0) begin
        fail($sformatf("STATUS %h after a read behind a core reset", status));
      end
      register_write(ADDRESS_STATUS, STATUS_CLEAR);
      tries++;
    end while (!launched && tries < 8);
    if (!launched) begin
      fail("no read launched after a core reset");
    end
    staging_read(seen);
    if (seen !== entry && !(old_allowed && seen === previous)) begin
      fail($sformatf("template %0d reads %h after a write across a core reset, old %h, new %h", index, seen,
                     previous, entry));
    end
    templates[index[5:0]] = seen;
    outcomes[$sformatf("core reset: entry %s, %0d reads dropped", seen === entry ? "new" : "old", tries - 1)]++;

    // the handshake is in step again
    template_write(index, random_entry());
    template_check(index, "after a core reset");
  endtask

  // RING RESET IN MID-HANDSHAKE
  // The ring pin falls at a random time within the given span from the start of a template write frame. The ring
  // registers read 0 afterwards, and the entry holds the old or the new word.
  task automatic ring_reset_trial(input real span);
    logic seen_valid;
    logic [15:0] seen_data;
    logic [10:0] index = 11'($urandom % 64);
    logic [255:0] previous;
    logic [255:0] entry = random_entry();
    logic [255:0] seen;
    logic [15:0] status;
    logic launched;
    real delay = real'($urandom % int'(span * 1000.0)) / 1000.0;
    real width = 4.0 * real'(1 + $urandom % 3) + 0.5;
    reset_trials++;
    if (!templates.exists(index[5:0])) begin
      template_write(index, random_entry());
    end
    previous = templates[index[5:0]];
    stage(index, entry);
    register_write(ADDRESS_SCRATCH, 16'($urandom) | 16'h0001);
    // The words of the command frame may meet the reset, so where they leave is not checked.
    fork
      begin
        #(delay);
        ring_rst_n = 1'b0;
        #(width);
        ring_rst_n = 1'b1;
      end
      begin
        step(1'b1, {6'd0, 1'b1, 1'b0, ADDRESS_COMMAND}, seen_valid, seen_data);
        step(1'b1, COMMAND_WRITE, seen_valid, seen_data);
        repeat (int'((delay + width) / 4.0) + 24) idle();
      end
    join

    register_expect(ADDRESS_STATUS, 16'h0000, "after a ring reset");
    register_expect(ADDRESS_SCRATCH, 16'h0000, "after a ring reset");
    register_expect(ADDRESS_TABLE, 16'h0000, "after a ring reset");
    register_expect(ADDRESS_INDEX, 16'h0000, "after a ring reset");
    for (int k = 0; k < 16; k++) begin
      register_expect(ADDRESS_DATA + 8'(k), 16'h0000, "after a ring reset");
    end

    register_write(ADDRESS_TABLE, TABLE_TEMPLATES);
    register_write(ADDRESS_INDEX, {5'd0, index});
    command_behind(COMMAND_READ, CORE_RUNNING, launched);
    wait_idle(status);
    staging_read(seen);
    if (seen !== previous && seen !== entry) begin
      fail($sformatf("template %0d reads %h after a write across a ring reset, old %h, new %h", index, seen,
                     previous, entry));
    end
    templates[index[5:0]] = seen;
    outcomes[$sformatf("ring reset: entry %s", seen === entry ? "new" : "old")]++;

    template_write(index, random_entry());
    template_check(index, "after a ring reset");
  endtask

  // FIRST RING CYCLE OUT OF RESET
  // With the core period a quarter of the ring's, a ring reset pulse at the same point of the ring clock always
  // ends in the same cycle. A probe with valid high in every cycle finds that cycle k, the first whose word
  // leaves. A command in cycle k behind an idle cycle k-1 is not taken, and one in cycle k+1 is.
  // Words are sent from the ring cycle in which the pin falls. The first, which follows an idle cycle, is a
  // command for the next node. The filler words after it look like SCRATCH writes to this node but never follow
  // an idle cycle, so they must not be taken.
  task automatic ring_reset_probe(input int command_at, output int first_out, output logic taken);
    logic [15:0] filler = {6'd0, 1'b1, 1'b0, ADDRESS_SCRATCH};
    logic [15:0] data_word = 16'hA5A5;
    logic seen_valid;
    logic [15:0] seen_data;
    first_out = -1;
    taken = 1'b0;
    repeat (8) idle();
    ring_rst_n = 1'b0;
    for (int j = 0; j < 40; j++) begin
      logic valid;
      logic [15:0] word;
      if (j == 2) begin
        ring_rst_n = 1'b1;
      end
      valid = 1'b1;
      word = j == 0 ? {6'd1, filler[9:0]} : filler;
      if (command_at >= 0) begin
        if (j == command_at - 1 || j > command_at + 1) begin
          valid = 1'b0;
        end else if (j == command_at) begin
          word = {6'd0, 1'b0, 1'b0, ADDRESS_ID};
        end else if (j == command_at + 1) begin
          word = data_word;
        end
      end
      step(valid, word, seen_valid, seen_data);

      // the node enters reset at the second edge after the one that first samples the pin low
      if (j < 2 && valid && seen_valid !== 1'b1) begin
        fail($sformatf("word %0d before the ring entered reset did not leave", j));
      end
      if (j >= 2 && first_out < 0 && seen_valid !== 1'b0) begin
        if (seen_valid === 1'b1 && valid) begin
          first_out = j;
        end else begin
          fail($sformatf("ring_out_valid %b in cycle %0d of a ring reset", seen_valid, j));
        end
      end
      if (command_at >= 0 && j == command_at) begin
        taken = (seen_valid === 1'b1 && seen_data === {6'd63, word[9:0]});
      end
      if (command_at >= 0 && j == command_at + 1 && taken && seen_data !== RING_ID) begin
        fail($sformatf("ID read taken in cycle %0d returned %h", j, seen_data));
      end
      if (command_at >= 0 && j == command_at + 1 && !taken && seen_data !== data_word) begin
        fail($sformatf("data word behind a command that was not taken left as %h", seen_data));
      end
    end
    idle();
    register_expect(ADDRESS_SCRATCH, 16'h0000, "after filler words");
  endtask

  task automatic ring_first_cycle();
    int first_out;
    int again;
    logic taken;
    core_period = 1.0;
    repeat (8) idle();
    ring_reset_probe(-1, first_out, taken);
    ring_reset_probe(-1, again, taken);
    if (first_out < 3 || first_out > 16 || again != first_out) begin
      fail($sformatf("first cycle out of a ring reset at %0d and %0d cycles after the pin fell", first_out, again));
      return;
    end
    ring_reset_probe(first_out, again, taken);
    if (taken) begin
      fail($sformatf("command taken in the first cycle out of a ring reset (cycle %0d)", first_out));
    end
    ring_reset_probe(first_out + 1, again, taken);
    if (!taken) begin
      fail($sformatf("command in the second cycle out of a ring reset (cycle %0d) not taken", first_out + 1));
    end
    $display("first ring cycle out of reset: %0d cycles after the pin fell", first_out);
  endtask

  task automatic finish_run();
    $display("ring checks: %0d commands with a frame right behind, %0d resets in mid-handshake, %0d ring cycles",
             behind_checks, reset_trials, ring_steps);
    foreach (outcomes[outcome]) begin
      $display("  %s: %0d", outcome, outcomes[outcome]);
    end
    if (errors == 0) begin
      $display("RING TEST PASS");
    end else begin
      $display("RING TEST FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #2000000.0;
    fail("watchdog: the run did not end within 2 ms");
    finish_run();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both domains out of reset
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (in_ready === 1'b1);
    @(negedge ring_clk);
    repeat (20) idle();
    register_expect(ADDRESS_ID, RING_ID, "ID");

    // busy behind a command, core periods of 0.113 ns to 6.71 ns against the ring's 4 ns
    commands_at_period(0.909, 24);
    commands_at_period(0.113, 24);
    commands_at_period(0.391, 12);
    commands_at_period(2.93, 12);
    commands_at_period(6.71, 12);

    // resets of one domain in mid-handshake, and an access right after each
    core_period = 0.909;
    for (int trial = 0; trial < 16; trial++) begin
      core_reset_trial();
      ring_reset_trial(24.0);
    end
    core_period = 0.113;
    for (int trial = 0; trial < 6; trial++) begin
      core_reset_trial();
      ring_reset_trial(24.0);
    end
    // a slow core still holds the request when the ring pin falls close to the command
    core_period = 6.71;
    for (int trial = 0; trial < 10; trial++) begin
      core_reset_trial();
      ring_reset_trial(12.0);
    end
    ring_first_cycle();
    finish_run();
  end

endmodule
