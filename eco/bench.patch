--- a/tb/sre_bench_pkg.sv
+++ b/tb/sre_bench_pkg.sv
@@ -20,6 +20,7 @@
   localparam bit [15:0] STATUS_BUSY = 16'h0001;
   localparam bit [15:0] STATUS_DROPPED = 16'h0002;
   localparam bit [15:0] STATUS_ERROR = 16'h0004;
+  localparam bit [15:0] STATUS_OVERRUN = 16'h0008;
 
   // Filler words look like a hop-0 write of SCRATCH, so that a node taking one as a command shows it.
   localparam bit [15:0] FILLER_EVEN = 16'h0201;
@@ -610,6 +611,15 @@
     bit [15:0] ring_reply_data = '0;
     event ring_sampled;
 
+    // STATUS bit 3 as predicted from the frames that this node performs. A write that busy may hold off leaves
+    // the bit open until the test that sent it settles it, or else until the next STATUS read shows it.
+    bit overrun_known = 1'b1;
+    bit overrun_expected = 1'b0;
+    bit command_possible = 1'b0;    // a command may still be running
+    bit status_read_due = 1'b0;
+    int status_reads = 0;
+    int overrun_taken = 0;
+
     task automatic ring_edges_loop();
       forever begin
         @(posedge pins.ring_clk);
@@ -628,6 +638,49 @@
     endtask
 
 
+    function automatic bit held_off_by_busy(bit [7:0] address);
+      return address == REG_TABLE || address == REG_INDEX || address == REG_COMMAND || address[7:4] == 4'h1;
+    endfunction
+
+    function automatic void overrun_expect(bit value);
+      overrun_known = 1'b1;
+      overrun_expected = value;
+    endfunction
+
+    function automatic void node_access(bit [15:0] command, bit [15:0] data);
+      bit [7:0] address = command[7:0];
+      status_read_due = 1'b0;
+      if (command[15:10] != 6'd0)
+        return;
+      if (!command[9]) begin
+        status_read_due = address == REG_STATUS;
+        return;
+      end
+      if (address == REG_STATUS && data[3])
+        overrun_expect(1'b0);
+      else if (held_off_by_busy(address) && command_possible && !(overrun_known && overrun_expected))
+        overrun_known = 1'b0;
+      if (address == REG_COMMAND)
+        command_possible = 1'b1;
+    endfunction
+
+    function automatic void status_reply(bit [15:0] value);
+      status_reads++;
+      if (value[15:4] !== 12'd0)
+        fail($sformatf("STATUS reads %h, with bits 15:4 not zero", value));
+      if (value[3] !== 1'b0 && value[3] !== 1'b1) begin
+        fail($sformatf("STATUS reads %h, with overrun unknown", value));
+      end else if (!overrun_known) begin
+        overrun_expect(value[3]);
+        overrun_taken++;
+      end else if (value[3] !== overrun_expected) begin
+        fail($sformatf("STATUS reads %h, expected overrun %b", value, overrun_expected));
+        overrun_expected = value[3];
+      end
+      if (value[0] === 1'b0)
+        command_possible = 1'b0;
+    endfunction
+
     // A word is a command only after an idle cycle seen out of reset, and its data word follows at once.
     task automatic node_step(bit valid, bit [15:0] data);
       expect_reply = 1'b0;
@@ -635,6 +688,7 @@
         if (node_command_pending) begin
           node_command_pending = 1'b0;
           expect_reply = 1'b1;
+          node_access(node_command, data);
           if (node_command[15:10] == 6'd0 && !node_command[9]) begin
             expect_kind = EXPECT_READ;
           end else begin
@@ -682,6 +736,8 @@
         node_seen_idle = 1'b0;
         node_command_pending = 1'b0;
         expect_kind = EXPECT_NONE;
+        overrun_expect(1'b0);
+        command_possible = 1'b0;
       end
 
       // OUTPUT WORD
@@ -724,6 +780,8 @@
         if (expect_reply) begin
           ring_reply_data = pins.ring_out_data;
           ring_reply_count++;
+          if (status_read_due)
+            status_reply(pins.ring_out_data);
         end
       end
       expect_reply = 1'b0;
@@ -933,10 +991,10 @@
         fail("STATUS busy did not clear");
     endtask
 
-    // A write of 1 and then a write of ones in bits 1 and 2 serve both readings of the clear rule.
+    // A write of 1 and then a write of ones in bits 1 to 3 serve both readings of the clear rule.
     task automatic clear_status();
       reg_write(REG_STATUS, 16'h0001);
-      reg_write(REG_STATUS, 16'h0006);
+      reg_write(REG_STATUS, 16'h000E);
       reg_expect(REG_STATUS, 16'h0000, "STATUS after clearing");
     endtask
 
@@ -1655,13 +1713,15 @@
       busy = replies[1][0];
       wait_status(status);
 
-      // the same command with the write under test behind it
+      // the same command with the write under test behind it, which sets overrun if busy held it off
       ring_send(6'd0, 1'b1, 1'b0, REG_COMMAND, COMMAND_WRITE);
       ring_send(6'd0, 1'b1, 1'b0, address, value);
       ring_collect(2, replies);
+      overrun_expect(busy);
       wait_status(status);
       if (status[2:1] !== 2'b00)
         fail($sformatf("STATUS %h after a table write with a write to 0x%02h behind it", status, address));
+      reg_write(REG_STATUS, STATUS_OVERRUN);
       tables.write(TABLE_ACTION, index, entry);
       pending_on = 1'b0;
 
@@ -1775,6 +1835,344 @@
       end
       stop_traffic();
       check_counters("after template changes");
+      overrun_checks();
+    endtask
+
+    // OVERRUN
+    // STATUS is compared with the reference model, which is given busy as the ports showed it. A snapshot
+    // command makes busy without touching the tables or the staging words.
+    sre_status ring_status = new();
+
+    // A snapshot command, then after the given number of idle words a frame of its own.
+    task automatic behind_snapshot(bit [5:0] hop, bit write, bit [7:0] address, bit [15:0] value, int gap,
+                                   output bit [15:0] reply);
+      bit [15:0] replies[$];
+      ring_send(6'd0, 1'b1, 1'b0, REG_COMMAND, COMMAND_SNAPSHOT);
+      repeat (gap) ring_queue.push_back('{1'b0, 16'h0000, 1'b0});
+      ring_send(hop, write, 1'b0, address, value);
+      ring_collect(2, replies);
+      reply = replies[1];
+    endtask
+
+    task automatic status_check(string what);
+      bit [15:0] status;
+      overrun_expect(ring_status.overrun);
+      wait_status(status);
+      ring_status.complete();
+      if (status !== ring_status.value())
+        fail($sformatf("%s: STATUS %h, expected %h", what, status, ring_status.value()));
+    endtask
+
+    task automatic status_write(bit [15:0] value);
+      reg_write(REG_STATUS, value);
+      ring_status.write(REG_STATUS, value);
+    endtask
+
+    task automatic status_clear();
+      status_write(16'h000E);
+      status_check("STATUS after a write of 0x000E");
+    endtask
+
+    function automatic bit [15:0] register_mask(bit [7:0] address);
+      case (address)
+        REG_TABLE: return 16'h0003;
+        REG_INDEX: return 16'h07FF;
+        default: return 16'hFFFF;
+      endcase
+    endfunction
+
+    // Busy holds off a write in the slot right behind the command, so TABLE, INDEX and the staging words keep
+    // their value and a COMMAND write sets no error, whatever the data word.
+    task automatic overrun_held(bit [7:0] address, bit [15:0] value, bit clear = 1'b1);
+      bit [15:0] original;
+      bit [15:0] seen;
+      bit [15:0] reply;
+      bit [15:0] mask = register_mask(address);
+      if (address != REG_COMMAND) begin
+        reg_read(address, original);
+        if ((value & mask) == original)
+          value ^= 16'h0001;
+      end
+      ring_status.write(REG_COMMAND, COMMAND_SNAPSHOT);
+      behind_snapshot(6'd0, 1'b1, address, value, 0, reply);
+      ring_status.write(address, value);
+      if (address != REG_COMMAND) begin
+        reg_read(address, seen);
+        if (seen !== original)
+          fail($sformatf("0x%02h reads %h after a write of %h while busy, and %h before", address, seen, value,
+                         original));
+      end
+      status_check($sformatf("STATUS after a write of %h to 0x%02h while busy", value, address));
+      if (clear) begin
+        status_write(STATUS_OVERRUN);
+        status_check("STATUS after a write of 0x0008");
+      end
+    endtask
+
+    task automatic overrun_idle(bit [7:0] address, bit [15:0] value);
+      reg_write(address, value);
+      ring_status.write(address, value);
+      if (address != REG_COMMAND)
+        reg_expect(address, value & register_mask(address), "register written while busy was clear");
+      status_check($sformatf("STATUS after a write of %h to 0x%02h while busy was clear", value, address));
+      if (ring_status.error)
+        status_clear();
+    endtask
+
+    // Accesses right behind the command that never set overrun: writes to STATUS, SCRATCH, read-only and unused
+    // addresses, reads, and frames for other nodes.
+    task automatic overrun_free(bit [5:0] hop, bit write, bit [7:0] address, bit [15:0] value);
+      bit [15:0] reply;
+      ring_status.write(REG_COMMAND, COMMAND_SNAPSHOT);
+      behind_snapshot(hop, write, address, value, 0, reply);
+      if (hop == 6'd0 && write)
+        ring_status.write(address, value);
+      if (hop == 6'd0 && write && address == REG_SCRATCH)
+        reg_expect(REG_SCRATCH, value, "SCRATCH written while busy");
+      if (hop == 6'd0 && !write && address == REG_STATUS && reply !== 16'h0001)
+        fail($sformatf("STATUS read while busy returned %h", reply));
+      status_check($sformatf("STATUS after a %s of 0x%02h at hop %0d while busy", write ? "write" : "read",
+                             address, hop));
+    endtask
+
+    // A COMMAND write with TABLE = 3 that is performed sets error, and one that busy holds off sets overrun
+    // instead. Moving it away from the command one cycle at a time finds the cycle in which busy clears, in
+    // which the write is still held off.
+    task automatic overrun_sweep(ref int boundaries);
+      bit held_before = 1'b1;
+      for (int gap = 0; gap <= 4; gap++) begin
+        bit [15:0] reply;
+        bit [15:0] status;
+        ring_status.write(REG_COMMAND, COMMAND_SNAPSHOT);
+        behind_snapshot(6'd0, 1'b1, REG_COMMAND, COMMAND_WRITE, gap, reply);
+        wait_status(status);
+        if (status[3] === status[2])
+          fail($sformatf("STATUS %h after a table write with TABLE = 3, %0d idle cycles behind a command", status,
+                         gap));
+        if (gap == 0 && status[3] !== 1'b1)
+          fail("COMMAND write right behind a command was performed");
+        if (status[2] === 1'b1)
+          ring_status.complete();
+        ring_status.write(REG_COMMAND, COMMAND_WRITE);
+        ring_status.complete();
+        if (status !== ring_status.value())
+          fail($sformatf("STATUS %h after a COMMAND write %0d idle cycles behind a command, model %h", status, gap,
+                         ring_status.value()));
+        if (held_before && status[2] === 1'b1)
+          boundaries++;
+        held_before = status[3];
+        status_clear();
+      end
+    endtask
+
+    // The core pin falls at an offset from a snapshot command with a staging word write behind it. The write is
+    // held off exactly when overrun is set, and while the ring sees the core in reset no write is held off.
+    task automatic overrun_core_reset(int step, ref int held, ref int taken);
+      bit [7:0] address = REG_DATA + 8'(step % 16);
+      realtime offset = -48.0 + 4.0 * real'(step) + 3.0 * real'(rand_range(0, 1000)) / 1000.0;
+      bit [15:0] original;
+      bit [15:0] seen;
+      bit [15:0] value;
+      bit [15:0] reply;
+      bit [15:0] status;
+      reg_read(address, original);
+      value = ~original;
+      fork
+        begin
+          if (offset > 0.0)
+            #(offset);
+          behind_snapshot(6'd0, 1'b1, address, value, 0, reply);
+        end
+        begin
+          if (offset < 0.0)
+            #(-offset);
+          core_reset(rand_range(1, 20));
+        end
+      join
+      reg_read(address, seen);
+      if (seen !== original && seen !== value)
+        fail($sformatf("DATA%0d reads %h after a write of %h over %h in a core reset", step % 16, seen, value,
+                       original));
+      overrun_expect(seen === original);
+      held += seen === original;
+      taken += seen === value;
+      wait_status(status);
+      wait_core_running();
+      snapshot_runs();
+      reg_write(REG_STATUS, 16'h000E);
+      reg_expect(REG_STATUS, 16'h0000, "STATUS after a core reset behind a command");
+    endtask
+
+    // Until the ring sees the core out of reset, a snapshot completes at once with dropped set.
+    task automatic snapshot_runs();
+      bit [15:0] status;
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        reg_write(REG_COMMAND, COMMAND_SNAPSHOT);
+        wait_status(status);
+        if (status[1] !== 1'b1)
+          return;
+        reg_write(REG_STATUS, STATUS_DROPPED);
+        ring_cycles(4);
+      end
+      fail("snapshot dropped eight times after a core reset");
+    endtask
+
+    // Overrun is set, then error, then dropped while the core is held in reset, and one of the eight clears.
+    task automatic overrun_clear(int bits);
+      bit [15:0] word = {12'd0, 3'(bits), 1'(rand64())};
+      overrun_held(REG_DATA + 8'(rand_range(0, 15)), 16'(rand64()), 1'b0);
+      reg_write(REG_COMMAND, COMMAND_READ);
+      ring_status.write(REG_COMMAND, COMMAND_READ);
+      status_check("STATUS after a table read with TABLE = 3");
+      set_core_pin(1'b0, random_phase());
+      wait_core_in_reset();
+      ring_cycles(8);
+      ring_status.core_reset(1'b1);
+      reg_write(REG_COMMAND, COMMAND_SNAPSHOT);
+      ring_status.write(REG_COMMAND, COMMAND_SNAPSHOT);
+      status_check("STATUS after a snapshot in core reset");
+      status_write(word);
+      status_check($sformatf("STATUS after a write of %h in core reset", word));
+      set_core_pin(1'b1, random_phase());
+      wait_core_running();
+      ring_cycles(6);
+      ring_status.core_reset(1'b0);
+      status_check($sformatf("STATUS after the core reset, with %h written in it", word));
+      snapshot_runs();
+      status_clear();
+    endtask
+
+    // A ring reset clears overrun. Odd steps let the reset meet the write that sets it.
+    task automatic overrun_ring_reset(int step);
+      if (step % 2 == 0) begin
+        overrun_held(REG_DATA + 8'(step), 16'(rand64()), 1'b0);
+        ring_reset(rand_range(0, 6));
+      end else begin
+        ring_send(6'd0, 1'b1, 1'b0, REG_COMMAND, COMMAND_SNAPSHOT);
+        ring_send(6'd0, 1'b1, 1'b0, REG_INDEX, 16'(rand64()));
+        @(negedge pins.ring_clk);
+        repeat (step / 2) @(negedge pins.ring_clk);
+        ring_reset(rand_range(0, 3));
+      end
+      wait_ring_running();
+      ring_queue.delete();
+      ring_cycles(2);
+      staged_table = -1;
+      ring_status.ring_reset();
+      status_check("STATUS after a ring reset with overrun set");
+    endtask
+
+    // Sets overrun with a staging word write that busy holds off.
+    task automatic set_overrun();
+      bit [15:0] original;
+      bit [15:0] seen;
+      bit [15:0] reply;
+      bit [15:0] status;
+      reg_read(REG_DATA + 8'd15, original);
+      behind_snapshot(6'd0, 1'b1, REG_DATA + 8'd15, ~original, 0, reply);
+      reg_read(REG_DATA + 8'd15, seen);
+      if (seen !== original)
+        fail($sformatf("DATA15 reads %h after a write of %h while busy, and %h before", seen, ~original, original));
+      overrun_expect(1'b1);
+      wait_status(status);
+    endtask
+
+    task automatic overrun_checks();
+      bit [7:0] unused[16] = '{8'h06, 8'h07, 8'h08, 8'h0F, 8'h35, 8'h3F, 8'h40, 8'h50, 8'h5F, 8'h82, 8'h83, 8'h84,
+                               8'h90, 8'h9F, 8'hC3, 8'hFF};
+      bit [7:0] read_only[4] = '{REG_ID, REG_SNAP, REG_SNAP + 8'd10, REG_SNAP + 8'd20};
+      bit [15:0] commands[6] = '{16'h0000, COMMAND_WRITE, COMMAND_READ, COMMAND_SNAPSHOT, 16'hFFFF, 16'h8003};
+      bit [15:0] reply;
+      int boundaries = 0;
+      int held = 0;
+      int taken = 0;
+      traffic_actions = good_actions;
+      traffic_min = 1;
+      traffic_max = 1500;
+      traffic_gap = 10;
+      start_traffic();
+      ring_status.ring_reset();
+      reg_write(REG_TABLE, 16'(TABLE_NONE));
+      ring_status.write(REG_TABLE, 16'(TABLE_NONE));
+      staged_table = TABLE_NONE;
+      status_check("STATUS before the overrun checks");
+
+      // busy in the slot right behind a snapshot command
+      for (int k = 0; k < 4; k++) begin
+        ring_status.write(REG_COMMAND, COMMAND_SNAPSHOT);
+        behind_snapshot(6'd0, 1'b0, REG_STATUS, 16'(rand64()), 0, reply);
+        if (reply !== 16'h0001)
+          fail($sformatf("bench: STATUS reads %h right behind a snapshot command, so no write can be held off",
+                         reply));
+        status_check("STATUS after a snapshot");
+      end
+
+      // every address that busy holds off, while busy and while clear
+      overrun_held(REG_TABLE, 16'(rand64()));
+      overrun_held(REG_INDEX, 16'(rand64()));
+      foreach (commands[c])
+        overrun_held(REG_COMMAND, commands[c]);
+      for (int k = 0; k < 16; k++)
+        overrun_held(REG_DATA + 8'(k), 16'(rand64()));
+      overrun_held(REG_COMMAND, 16'(rand64()));
+      overrun_idle(REG_INDEX, 16'(rand64()));
+      for (int k = 0; k < 16; k++)
+        overrun_idle(REG_DATA + 8'(k), 16'(rand64()));
+      overrun_idle(REG_COMMAND, 16'h0000);
+      overrun_idle(REG_COMMAND, 16'hFFFF);
+      overrun_idle(REG_COMMAND, COMMAND_WRITE);
+      overrun_idle(REG_COMMAND, COMMAND_SNAPSHOT);
+      overrun_idle(REG_TABLE, 16'(TABLE_POOL));
+      overrun_idle(REG_TABLE, 16'hFFFF);
+
+      // accesses that never set it
+      overrun_free(6'd0, 1'b1, REG_SCRATCH, 16'(rand64()));
+      overrun_free(6'd0, 1'b1, REG_STATUS, 16'(rand64()) & 16'hFFF7);
+      overrun_free(6'd0, 1'b1, REG_STATUS, 16'h0000);
+      foreach (read_only[a])
+        overrun_free(6'd0, 1'b1, read_only[a], 16'(rand64()));
+      foreach (unused[a])
+        overrun_free(6'd0, 1'b1, unused[a], 16'(rand64()));
+      foreach (read_only[a])
+        overrun_free(6'd0, 1'b0, read_only[a], 16'(rand64()));
+      overrun_free(6'd0, 1'b0, REG_STATUS, 16'(rand64()));
+      overrun_free(6'd0, 1'b0, REG_TABLE, 16'(rand64()));
+      overrun_free(6'd0, 1'b0, REG_INDEX, 16'(rand64()));
+      overrun_free(6'd0, 1'b0, REG_COMMAND, 16'(rand64()));
+      overrun_free(6'd0, 1'b0, REG_DATA + 8'd9, 16'(rand64()));
+      overrun_free(6'd0, 1'b0, unused[4], 16'(rand64()));
+      overrun_free(6'd1, 1'b1, REG_TABLE, 16'(rand64()));
+      overrun_free(6'd2, 1'b1, REG_COMMAND, COMMAND_WRITE);
+      overrun_free(6'd63, 1'b1, REG_DATA + 8'd4, 16'(rand64()));
+      overrun_free(6'd5, 1'b0, REG_INDEX, 16'(rand64()));
+
+      // a COMMAND write in the cycle in which busy clears
+      for (int sweep = 0; sweep < 6; sweep++) begin
+        cycles(rand_range(0, 7));
+        overrun_sweep(boundaries);
+      end
+      if (boundaries == 0)
+        fail("bench: no COMMAND write met the cycle in which busy clears");
+
+      // the clear with bits 1 to 3 in every combination
+      for (int bits = 0; bits < 8; bits++)
+        overrun_clear(bits);
+
+      // core resets that meet a held write
+      for (int step = 0; step < 14; step++)
+        overrun_core_reset(step, held, taken);
+      if (held == 0 || taken == 0)
+        fail($sformatf("bench: of the writes behind a command in a core reset %0d were held off and %0d taken",
+                       held, taken));
+
+      // ring resets
+      for (int step = 0; step < 12; step++)
+        overrun_ring_reset(step);
+      stop_traffic();
+      check_counters("after the overrun checks");
+      $display("overrun: %0d STATUS reads, %0d COMMAND writes in the cycle in which busy cleared", status_reads,
+               boundaries);
+      $display("overrun: %0d writes behind a command in a core reset held off, %0d taken", held, taken);
     endtask
 
     // TEST: STALL
@@ -1935,6 +2333,7 @@
       // A table read and a snapshot leave data in the core that a stray acknowledge after the reset would copy.
       check_entry(TABLE_ACTION, good_actions[step % good_actions.size()], 3);
       snapshot(value, dropped);
+      set_overrun();
       reg_write(REG_SCRATCH, 16'hC0DE);
       for (int k = 0; k < 3; k++)
         reg_write(REG_DATA + 8'(k), 16'(rand64()));
