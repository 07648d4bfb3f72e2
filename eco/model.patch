--- a/model/sre_model_pkg.sv
+++ b/model/sre_model_pkg.sv
@@ -205,6 +205,84 @@
     endfunction
   endclass
 
+  // RING REGISTERS
+  localparam bit [7:0] ADDRESS_TABLE = 8'h02;
+  localparam bit [7:0] ADDRESS_INDEX = 8'h03;
+  localparam bit [7:0] ADDRESS_COMMAND = 8'h04;
+  localparam bit [7:0] ADDRESS_STATUS = 8'h05;
+
+  // Writes that busy holds off: TABLE, INDEX, COMMAND and DATA0 to DATA15.
+  function automatic bit held_while_busy(bit [7:0] address);
+    return address == ADDRESS_TABLE || address == ADDRESS_INDEX || address == ADDRESS_COMMAND
+           || address[7:4] == 4'h1;
+  endfunction
+
+  // STATUS
+  // A write is applied with busy as it stands in the cycle of its data word. A command that completes in that
+  // cycle is still busy then, so its complete() comes after the write, and a core reset seen in that cycle
+  // comes after it too, since a set of dropped wins over its clear.
+  class sre_status;
+    bit busy;
+    bit dropped;
+    bit error;
+    bit overrun;
+    bit core_in_reset;      // as the ring node sees the core
+    int table_select;
+
+    function void ring_reset();
+      busy = 1'b0;
+      dropped = 1'b0;
+      error = 1'b0;
+      overrun = 1'b0;
+      table_select = TABLE_ACTION;
+    endfunction
+
+    function void write(bit [7:0] address, bit [15:0] data);
+      bit table_command = data == 16'd1 || data == 16'd2;
+      bit snapshot_command = data == 16'd3;
+      if (busy && held_while_busy(address)) begin
+        overrun = 1'b1;
+        return;
+      end
+      case (address)
+        ADDRESS_TABLE: table_select = int'(data[1:0]);
+        ADDRESS_STATUS: begin
+          if (data[1])
+            dropped = 1'b0;
+          if (data[2])
+            error = 1'b0;
+          if (data[3])
+            overrun = 1'b0;
+        end
+        ADDRESS_COMMAND: begin
+          if (table_command && table_select == TABLE_NONE)
+            error = 1'b1;
+          if (core_in_reset && (table_command || snapshot_command))
+            dropped = 1'b1;
+          else if ((table_command && table_select != TABLE_NONE) || snapshot_command)
+            busy = 1'b1;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    function void complete();
+      busy = 1'b0;
+    endfunction
+
+    function void core_reset(bit seen);
+      core_in_reset = seen;
+      if (seen && busy) begin
+        dropped = 1'b1;
+        busy = 1'b0;
+      end
+    endfunction
+
+    function bit [15:0] value();
+      return {12'd0, overrun, error, dropped, busy};
+    endfunction
+  endclass
+
   // PACKET
   class sre_packet;
     int action_index;
