--- a/rtl/sre_ring_node.sv
+++ b/rtl/sre_ring_node.sv
@@ -54,6 +54,7 @@
   logic        busy;
   logic        dropped;
   logic        error;
+  logic        overrun;
   logic [15:0] register_value;
   logic [511:0] snapshot_words;     // padded, so that 0x35 to 0x3F read 0
 
@@ -132,7 +133,7 @@
         register_value = {5'd0, ring_index};
       end
       ADDRESS_STATUS: begin
-        register_value = {13'd0, error, dropped, busy};
+        register_value = {12'd0, overrun, error, dropped, busy};
       end
       default: begin
         if (command_address[7:4] == 4'h1) begin
@@ -219,6 +220,7 @@
     if (rst) begin
       dropped <= 1'b0;
       error <= 1'b0;
+      overrun <= 1'b0;
     end else begin
       if ((core_reset_seen && (busy || table_command || snapshot_command))) begin
         dropped <= 1'b1;
@@ -230,6 +232,13 @@
       end else if (write_status && ring_in_data[2]) begin
         error <= 1'b0;
       end
+      if (access_write && busy
+          && ((command_address == ADDRESS_TABLE) || (command_address == ADDRESS_INDEX)
+              || (command_address == ADDRESS_COMMAND) || (command_address[7:4] == 4'h1))) begin
+        overrun <= 1'b1;
+      end else if (write_status && ring_in_data[3]) begin
+        overrun <= 1'b0;
+      end
     end
   end
 
