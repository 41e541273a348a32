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
@@ -49,6 +52,7 @@
     reg        write_ready;
     reg        read_ready;
     reg        waiting;
+    reg        flagged;
     reg        bvalid;
     reg        rvalid;
     reg [1:0]  resp;
@@ -61,11 +65,15 @@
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
+    wire refused = core_reset_flag | flagged;
+    wire respond = waiting & (refused | answered);
 
     // Transfer state
     always @(posedge axi_clk) begin
@@ -73,6 +81,7 @@
             write_ready <= 1'b0;
             read_ready <= 1'b0;
             waiting <= 1'b0;
+            flagged <= 1'b0;
             bvalid <= 1'b0;
             rvalid <= 1'b0;
             resp <= RESP_OKAY;
@@ -80,11 +89,18 @@
         end else begin
             write_ready <= take_write;
             read_ready <= take_read;
-            if (take_write | take_read) begin
+            if (handshake) begin
                 waiting <= 1'b1;
             end else if (respond) begin
                 waiting <= 1'b0;
             end
+            // A core reset at the handshake edge clears the request that the handshake
+            // sends, so the transfer is answered with SLVERR as one that the reset cut
+            if (handshake) begin
+                flagged <= core_reset_flag;
+            end else if (respond) begin
+                flagged <= 1'b0;
+            end
             if (respond & req_write_q) begin
                 bvalid <= 1'b1;
             end else if (s_axi_bready) begin
@@ -97,25 +113,30 @@
             end
             // A core reset turns any unanswered transfer into SLVERR
             if (respond) begin
-                resp <= core_reset_flag ? RESP_SLVERR : RESP_OKAY;
-                rdata <= core_reset_flag ? 32'd0 : response_data;
+                resp <= refused ? RESP_SLVERR : RESP_OKAY;
+                rdata <= refused ? 32'd0 : response_data;
             end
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
 
+    // The fields follow the bus while the slave is idle, so that they stand at the edge that
+    // takes the transfer; their enable then comes from registers alone, not from the valids
+    wire offer_write = s_axi_awvalid & s_axi_wvalid;
+
     always @(posedge axi_clk) begin
-        if (take_write | take_read) begin
-            req_write_q <= take_write;
-            req_address_q <= take_write ? s_axi_awaddr : s_axi_araddr;
+        if (idle) begin
+            req_write_q <= offer_write;
+            req_address_q <= offer_write ? s_axi_awaddr : s_axi_araddr;
             req_wdata_q <= s_axi_wdata;
             req_wstrb_q <= s_axi_wstrb;
         end
diff -ru a/tb/atic_tb.sv b/tb/atic_tb.sv
--- a/tb/atic_tb.sv
+++ b/tb/atic_tb.sv
@@ -380,11 +380,8 @@
 
     function automatic void hook_sample(input bit back_to_back);
         if (hook_kind == HOOK_NONE) return;
+        // the register file takes the command at the first axi_clk edge after its handshake
         if (!hook_accepted && s_axi_edge) begin
-            if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == REG_CTRL)
-                hook_address_done = 1'b1;
-            if (s_axi_wvalid && s_axi_wready === 1'b1 && (s_axi_wdata & hook_command) != 0)
-                hook_data_done = 1'b1;
             if (hook_address_done && hook_data_done) begin
                 if (debug) progress($sformatf("hook %0d index %0d accepted at %0d", hook_kind, hook_index, sample_edge));
                 hook_accepted = 1'b1;
@@ -395,7 +392,12 @@
                 end else begin
                     table_expect(hook_index, hook_word);
                 end
+                return;
             end
+            if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == REG_CTRL)
+                hook_address_done = 1'b1;
+            if (s_axi_wvalid && s_axi_wready === 1'b1 && (s_axi_wdata & hook_command) != 0)
+                hook_data_done = 1'b1;
             return;
         end
         if (hook_kind != HOOK_WRITE || !hook_accepted) return;
@@ -708,6 +710,7 @@
     bit axi_lock = 1'b0;
     int axi_ready_delay_max = 0;
     int axi_accept_edge = 0;
+    int axi_take_edge = 0;
     int axi_response_edge = 0;
 
     task automatic axi_acquire;
@@ -750,9 +753,12 @@
             if (address_done) s_axi_awvalid = 1'b0;
             if (data_done) s_axi_wvalid = 1'b0;
         end
+        // the register file takes the request at the first axi_clk edge after the handshake
+        axi_take_edge = NEVER;
         axi_response_edge = NEVER;
         forever begin
             wait_axi_sample();
+            if (axi_take_edge == NEVER) axi_take_edge = sample_edge;
             if (s_bvalid === 1'b1 && axi_response_edge == NEVER) axi_response_edge = sample_edge - 1;
             if (s_bvalid === 1'b1 && s_axi_bready) begin
                 response = s_bresp;
@@ -788,9 +794,11 @@
         axi_accept_edge = sample_edge;
         @(drive_event);
         s_axi_arvalid = 1'b0;
+        axi_take_edge = NEVER;
         axi_response_edge = NEVER;
         forever begin
             wait_axi_sample();
+            if (axi_take_edge == NEVER) axi_take_edge = sample_edge;
             if (s_rvalid === 1'b1 && axi_response_edge == NEVER) axi_response_edge = sample_edge - 1;
             if (s_rvalid === 1'b1 && s_axi_rready) begin
                 data = s_rdata;
@@ -1215,9 +1223,9 @@
         if (c.outcome == OUTCOME_COMMITTED) hook_arm(HOOK_COMMIT, c.index, c.after, CAL_START);
         axi_write_raw(REG_CTRL, (32'h1 << CAL_START) | other_commands, 4'hF, response);
         if (response !== 2'b00) fail("CAL_START answered an error");
-        cal_start_edge = axi_accept_edge;
+        cal_start_edge = axi_take_edge;
         if (irq_service_passes) begin
-            pass_mark_edge = axi_accept_edge;
+            pass_mark_edge = axi_take_edge;
             passes_expected += c.passes + 2;
         end
     endtask
@@ -1784,12 +1792,11 @@
             hook_kind = HOOK_NONE;
             calibrating = 1'b0;
         end
-        // A core reset undoes the write. An AXI reset drops the response, but
-        // the register file may have taken the write in the cycle before the
-        // handshake edge, so either value may stand.
+        // A core reset undoes the write. The register file takes a write at the
+        // first axi_clk edge after its handshake, which comes only after the
+        // AXI reset here, so that reset drops it.
         read_register(REG_TABLE_INDEX, after_index);
-        if (core ? after_index !== 32'h0
-                 : (after_index !== previous_index && !(write && after_index === (previous_index ^ 32'h55))))
+        if (core ? after_index !== 32'h0 : after_index !== previous_index)
             fail($sformatf("%s: TABLE_INDEX reads %h after the reset (%h before)", what, after_index,
                            previous_index));
     endtask
@@ -2024,10 +2031,11 @@
     endtask
 
     // TABLE_WRITE timed to the edge, against lookups of its word and against
-    // the end of a calibration. A is the edge of the W handshake of the CTRL
-    // write, P the edge at which the replay pass ends, and F the edge at which
-    // CAL_BUSY falls when no write cancels the calibration (P + 2 when the
-    // replay is better, so that it commits, else P).
+    // the end of a calibration. A is the edge at which the register file takes
+    // the CTRL write (the first axi_clk edge after its W handshake), P the edge
+    // at which the replay pass ends, and F the edge at which CAL_BUSY falls
+    // when no write cancels the calibration (P + 2 when the replay is better,
+    // so that it commits, else P).
     localparam int RACE_INDEX = 90;
     localparam int TIMING_INDEX = 91;
     localparam int PLAIN_INDEX = 200;
@@ -2046,8 +2054,8 @@
         @(drive_event);
         drive_edge = next_drive_edge();
         axi_write_raw(REG_TABLE_INDEX, 32'(RACE_INDEX), 4'hF, response);
-        command_lag = axi_accept_edge - drive_edge;
-        progress($sformatf("a write is accepted %0d cycles after it is driven", command_lag));
+        command_lag = axi_take_edge - drive_edge;
+        progress($sformatf("a write is taken %0d cycles after it is driven", command_lag));
     endtask
 
     // axi_clk_en held low for one more cycle, which turns the AXI phase around
@@ -2059,17 +2067,17 @@
         @(drive_event);
     endtask
 
-    // A write accepted at exactly the target edge
+    // A write that the register file takes at exactly the target edge
     task automatic write_accepted_at(input logic [11:0] address, input logic [31:0] data, input int target,
                                      input string what, output int accepted);
         logic [1:0] response;
         if ((target - command_lag - next_drive_edge()) % 2 != 0) axi_phase_flip();
         while (next_drive_edge() + command_lag < target) @(drive_event);
         axi_write_raw(address, data, 4'hF, response);
-        accepted = axi_accept_edge;
+        accepted = axi_take_edge;
         if (response !== 2'b00) fail($sformatf("%s: answered %b", what, response));
         if (accepted != target)
-            fail($sformatf("%s: accepted at edge %0d instead of %0d", what, axi_accept_edge, target));
+            fail($sformatf("%s: taken at edge %0d instead of %0d", what, accepted, target));
     endtask
 
     // First axi_clk edge after the given one, from the edges already seen
@@ -2158,7 +2166,7 @@
         current_cal_index = c.index;
         calibrating = 1'b1;
         write_register(REG_CTRL, 32'h1 << CAL_START);
-        start_edge = axi_accept_edge;
+        start_edge = axi_take_edge;
     endtask
 
     task automatic race_wait(input string what, output logic [31:0] status);
@@ -2312,7 +2320,7 @@
         @(drive_event);
         drive_edge = next_drive_edge();
         axi_read_raw(REG_ID, data, response);
-        read_lag = axi_accept_edge - drive_edge;
+        read_lag = axi_take_edge - drive_edge;
     endtask
 
     task automatic read_accepted_at(input logic [11:0] address, input int target, input string what,
@@ -2322,8 +2330,8 @@
         while (next_drive_edge() + read_lag < target) @(drive_event);
         axi_read_raw(address, data, response);
         if (response !== 2'b00) fail($sformatf("%s: answered %b", what, response));
-        if (axi_accept_edge != target)
-            fail($sformatf("%s: read accepted at edge %0d instead of %0d", what, axi_accept_edge, target));
+        if (axi_take_edge != target)
+            fail($sformatf("%s: read taken at edge %0d instead of %0d", what, axi_take_edge, target));
     endtask
 
     function automatic logic [31:0] parity_log_value(input int index, input int kind);
@@ -2489,7 +2497,7 @@
         wait_irq_low("before TABLE_READ");
         write_register(REG_TABLE_INDEX, 32'd39);
         write_register(REG_CTRL, 32'h1 << TABLE_READ);
-        first_edge = axi_accept_edge;
+        first_edge = axi_take_edge;
         wait_irq_rise(first_edge, 200, "TABLE_DONE of a clean TABLE_READ", rise);
         done_lag = rise - first_edge;
         wait_table_idle("clean TABLE_READ");
@@ -2499,7 +2507,7 @@
         wait_irq_low("before a failing TABLE_READ");
         write_register(REG_TABLE_INDEX, 32'd40);
         write_register(REG_CTRL, 32'h1 << TABLE_READ);
-        first_edge = axi_accept_edge;
+        first_edge = axi_take_edge;
         wait_irq_rise(first_edge, 200, "PARITY of a failing TABLE_READ", rise);
         if (rise - first_edge != done_lag + 2)
             fail($sformatf("PARITY of a TABLE_READ at irq %0d cycles after the command, TABLE_DONE after %0d",
