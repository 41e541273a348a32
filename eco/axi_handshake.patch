diff -ru a/rtl/atic_axi_slave.v b/rtl/atic_axi_slave.v
--- a/rtl/atic_axi_slave.v
+++ b/rtl/atic_axi_slave.v
@@ -1,7 +1,10 @@
-// AXI4-Lite slave on axi_clk. It takes one transfer at a time and hands it to
-// the register file on clk as a toggle with the fields held stable. The answer
-// comes back as the register file's ack toggle, which is registered once here
-// before it is compared, and every port output leaves its own axi_clk flop.
+// AXI4-Lite slave on axi_clk. It takes one transfer at a time: it raises its
+// readies at the edge that samples the valids, and hands the transfer to the
+// register file on clk as a toggle, with the fields held stable, only at the
+// edge of the handshake. A transfer whose valids fall before that edge (the
+// master's reset) is dropped. The answer comes back as the register file's ack
+// toggle, which is registered once here before it is compared, and every port
+// output leaves its own axi_clk flop.
 module atic_axi_slave (
     input         axi_clk,
     input         rst,
@@ -61,11 +64,17 @@
     reg [3:0]  req_wstrb_q;
     reg        ack_seen;
 
-    wire idle = ~waiting & ~bvalid & ~rvalid;
+    wire idle = ~write_ready & ~read_ready & ~waiting & ~bvalid & ~rvalid;
     wire take_write = idle & ~core_reset_flag & s_axi_awvalid & s_axi_wvalid;
     wire take_read = idle & ~core_reset_flag & s_axi_arvalid & ~take_write;
+    wire write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
+    wire read_handshake = read_ready & s_axi_arvalid;
+    wire handshake = write_handshake | read_handshake;
     wire answered = ack_seen == req_toggle_q;
-    wire respond = waiting & (core_reset_flag | answered);
+
+    // A core reset seen at the handshake edge answers the transfer at once with SLVERR, since
+    // the reset clears the request that the handshake would have sent
+    wire respond = (waiting & (core_reset_flag | answered)) | (handshake & core_reset_flag);
 
     // Transfer state
     always @(posedge axi_clk) begin
@@ -80,7 +89,7 @@
         end else begin
             write_ready <= take_write;
             read_ready <= take_read;
-            if (take_write | take_read) begin
+            if (handshake & ~core_reset_flag) begin
                 waiting <= 1'b1;
             end else if (respond) begin
                 waiting <= 1'b0;
@@ -103,11 +112,12 @@
         end
     end
 
-    // Request to the register file
+    // Request to the register file, at the edge of the handshake; the fields were
+    // taken with the valids and the master holds them until that edge
     always @(posedge axi_clk) begin
         if (rst | core_reset_flag) begin
             req_toggle_q <= 1'b0;
-        end else if (take_write | take_read) begin
+        end else if (handshake) begin
             req_toggle_q <= ~req_toggle_q;
         end
     end
