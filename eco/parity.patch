diff --git a/rtl/atic.v b/rtl/atic.v
index 53f8972..55d3350 100644
--- a/rtl/atic.v
+++ b/rtl/atic.v
@@ -105,6 +105,7 @@ module atic #(
     wire [6:0]   det_latency;
     wire [7:0]   table_index;
     wire [255:0] table_window;
+    wire         window_parity;
 
     // Sequencer and tap table
     wire         cal_busy;
@@ -127,6 +128,9 @@ module atic #(
     wire         table_done;
     wire         table_read_valid;
     wire [255:0] read_word;
+    wire         parity_fail;
+    wire [1:0]   parity_fail_kind;
+    wire [7:0]   parity_fail_index;
 
     // Boundary with the pass datapath
     wire [2:0]   arm;
@@ -239,6 +243,7 @@ module atic #(
         .det_latency       (det_latency),
         .table_index       (table_index),
         .table_window      (table_window),
+        .window_parity     (window_parity),
         .cal_busy          (cal_busy),
         .table_busy        (table_busy),
         .armed             (armed),
@@ -253,7 +258,10 @@ module atic #(
         .table_done        (table_done),
         .decision_missing  (decision_missing),
         .table_read_valid  (table_read_valid),
-        .read_word         (read_word)
+        .read_word         (read_word),
+        .parity_fail       (parity_fail),
+        .parity_fail_kind  (parity_fail_kind),
+        .parity_fail_index (parity_fail_index)
     );
 
     atic_sequencer u_sequencer (
@@ -318,6 +326,7 @@ module atic #(
         .table_clear_start (table_clear_start),
         .table_index       (table_index),
         .table_window      (table_window),
+        .window_parity     (window_parity),
         .table_done        (table_done),
         .table_read_valid  (table_read_valid),
         .read_word         (read_word),
@@ -326,7 +335,10 @@ module atic #(
         .cal_read_start    (cal_read_start),
         .cal_read_done     (cal_read_done),
         .stored_word       (stored_word),
-        .cal_cancelled     (cal_cancelled)
+        .cal_cancelled     (cal_cancelled),
+        .parity_fail       (parity_fail),
+        .parity_fail_kind  (parity_fail_kind),
+        .parity_fail_index (parity_fail_index)
     );
 
     // Pass datapath
diff --git a/rtl/atic_registers.v b/rtl/atic_registers.v
index f0918c1..c9e5285 100644
--- a/rtl/atic_registers.v
+++ b/rtl/atic_registers.v
@@ -44,6 +44,7 @@ module atic_registers #(
     output [6:0]   det_latency,
     output [7:0]   table_index,
     output [255:0] table_window,
+    output         window_parity,
 
     // Status
     input          cal_busy,
@@ -62,7 +63,10 @@ module atic_registers #(
     input          table_done,
     input          decision_missing,
     input          table_read_valid,
-    input  [255:0] read_word
+    input  [255:0] read_word,
+    input          parity_fail,
+    input  [1:0]   parity_fail_kind,
+    input  [7:0]   parity_fail_index
 );
 
     localparam [9:0] ADDR_ID = 10'h000;
@@ -77,6 +81,8 @@ module atic_registers #(
     localparam [9:0] ADDR_IRQ_STATUS = 10'h00A;
     localparam [9:0] ADDR_IRQ_ENABLE = 10'h00B;
     localparam [9:0] ADDR_ERROR = 10'h00C;
+    localparam [9:0] ADDR_TEST_CONTROL = 10'h00D;
+    localparam [9:0] ADDR_PARITY_LOG = 10'h00E;
     localparam [9:0] ADDR_TABLE_INDEX = 10'h010;
     localparam [6:0] ADDR_WINDOW = 7'h03;
 
@@ -99,11 +105,16 @@ module atic_registers #(
     reg  [7:0]   g1_q;
     reg  [7:0]   g2_q;
     reg  [6:0]   det_latency_q;
-    reg  [4:0]   irq_status;
-    reg  [4:0]   irq_enable;
+    reg  [5:0]   irq_status;
+    reg  [5:0]   irq_enable;
     reg  [3:0]   error_status;
     reg  [7:0]   table_index_q;
     reg  [255:0] window;
+    reg          window_parity_q;
+    reg          parity_invert;
+    reg          parity_failed;
+    reg  [7:0]   parity_log_index;
+    reg  [1:0]   parity_log_kind;
 
     reg  [31:0]  read_data;
     integer      i;
@@ -163,6 +174,8 @@ module atic_registers #(
     wire select_irq_status = req_address == ADDR_IRQ_STATUS;
     wire select_irq_enable = req_address == ADDR_IRQ_ENABLE;
     wire select_error = req_address == ADDR_ERROR;
+    wire select_test_control = req_address == ADDR_TEST_CONTROL;
+    wire select_parity_log = req_address == ADDR_PARITY_LOG;
     wire select_table_index = req_address == ADDR_TABLE_INDEX;
     wire select_window = req_address[9:3] == ADDR_WINDOW;
 
@@ -239,22 +252,22 @@ module atic_registers #(
     // Interrupt enable
     always @(posedge clk) begin
         if (rst) begin
-            irq_enable <= 5'd0;
+            irq_enable <= 6'd0;
         end else if (write & select_irq_enable & req_wstrb[0]) begin
-            irq_enable <= req_wdata[4:0];
+            irq_enable <= req_wdata[5:0];
         end
     end
 
     // Causes and errors, a set in the cycle of its clear wins
     wire [3:0] error_set = {decision_missing, table_refused, cal_refused, arm_refused};
     wire [3:0] error_clear = {4{write & select_error & req_wstrb[0]}} & req_wdata[3:0];
-    wire [4:0] irq_set = {|error_set, table_done, capture_done, cal_done, pass_done};
-    wire [4:0] irq_clear = {5{write & select_irq_status & req_wstrb[0]}} & req_wdata[4:0];
+    wire [5:0] irq_set = {parity_fail, |error_set, table_done, capture_done, cal_done, pass_done};
+    wire [5:0] irq_clear = {6{write & select_irq_status & req_wstrb[0]}} & req_wdata[5:0];
 
     always @(posedge clk) begin
         if (rst) begin
             error_status <= 4'd0;
-            irq_status <= 5'd0;
+            irq_status <= 6'd0;
         end else begin
             error_status <= (error_status & ~error_clear) | error_set;
             irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -263,6 +276,26 @@ module atic_registers #(
 
     assign interrupt_level = |(irq_status & irq_enable);
 
+    // Parity log, where a failure in the cycle of its clear loads afresh
+    wire parity_clear = write & select_parity_log & req_wstrb[0] & req_wdata[0];
+    wire parity_log_load = parity_fail & (~parity_failed | parity_clear);
+
+    always @(posedge clk) begin
+        if (rst) begin
+            parity_failed <= 1'b0;
+            parity_log_index <= 8'd0;
+            parity_log_kind <= 2'd0;
+        end else if (parity_log_load) begin
+            parity_failed <= 1'b1;
+            parity_log_index <= parity_fail_index;
+            parity_log_kind <= parity_fail_kind;
+        end else if (parity_clear) begin
+            parity_failed <= 1'b0;
+            parity_log_index <= 8'd0;
+            parity_log_kind <= 2'd0;
+        end
+    end
+
     // Table index and window, frozen while a table command runs
     always @(posedge clk) begin
         if (rst) begin
@@ -272,6 +305,14 @@ module atic_registers #(
         end
     end
 
+    always @(posedge clk) begin
+        if (rst) begin
+            parity_invert <= 1'b0;
+        end else if (write_table & select_test_control & req_wstrb[0]) begin
+            parity_invert <= req_wdata[0];
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             window <= 256'd0;
@@ -286,6 +327,14 @@ module atic_registers #(
         end
     end
 
+    // Parity bit of a table write, frozen with the window from the edge that
+    // takes the command, so the write carries it however long it waits
+    always @(posedge clk) begin
+        if (~table_busy) begin
+            window_parity_q <= (^window[254:0]) ^ parity_invert;
+        end
+    end
+
     // Read data
     always @(*) begin
         read_data = 32'd0;
@@ -296,11 +345,13 @@ module atic_registers #(
             ADDR_OFFSETS: read_data = {18'd0, offset_lower_q, 2'd0, offset_upper_q};
             ADDR_TARGET: read_data = {8'd0, g2_q, g1_q, g0_q};
             ADDR_DET_LATENCY: read_data[6:0] = det_latency_q;
-            ADDR_STATUS: read_data = {16'd0, pass_number, 2'd0, outcome, complete, armed, table_busy, cal_busy};
+            ADDR_STATUS: read_data = {16'd0, pass_number, 1'b0, parity_failed, outcome, complete, armed, table_busy, cal_busy};
             ADDR_COUNTS: read_data = {2'd0, replay_count, 2'd0, base_count};
-            ADDR_IRQ_STATUS: read_data[4:0] = irq_status;
-            ADDR_IRQ_ENABLE: read_data[4:0] = irq_enable;
+            ADDR_IRQ_STATUS: read_data[5:0] = irq_status;
+            ADDR_IRQ_ENABLE: read_data[5:0] = irq_enable;
             ADDR_ERROR: read_data[3:0] = error_status;
+            ADDR_TEST_CONTROL: read_data[0] = parity_invert;
+            ADDR_PARITY_LOG: read_data = {14'd0, parity_log_kind, parity_log_index, 7'd0, parity_failed};
             ADDR_TABLE_INDEX: read_data[7:0] = table_index_q;
             default: begin
                 if (select_window) begin
@@ -326,5 +377,6 @@ module atic_registers #(
     assign det_latency = det_latency_q;
     assign table_index = table_index_q;
     assign table_window = window;
+    assign window_parity = window_parity_q;
 
 endmodule
diff --git a/rtl/atic_tap_table.v b/rtl/atic_tap_table.v
index a8e2e05..90c37a9 100644
--- a/rtl/atic_tap_table.v
+++ b/rtl/atic_tap_table.v
@@ -3,6 +3,7 @@
 // write, table clear, AXI table access and calibration read. A lookup always
 // takes the port one edge after its index is registered, so its latency is a
 // fixed four cycles, and the other requests hold a pending flag until served.
+// Every write stores even parity in bit 255, and every read is checked.
 module atic_tap_table (
     input          clk,
     input          rst,
@@ -16,7 +17,9 @@ module atic_tap_table (
 
     // Commit of a calibration
     input          commit_start,
+    /* verilator lint_off UNUSEDSIGNAL */
     input  [255:0] commit_word,
+    /* verilator lint_on UNUSEDSIGNAL */
     output         commit_done,
     output         commit_written,
 
@@ -25,7 +28,10 @@ module atic_tap_table (
     input          table_write_start,
     input          table_clear_start,
     input  [7:0]   table_index,
+    /* verilator lint_off UNUSEDSIGNAL */
     input  [255:0] table_window,
+    /* verilator lint_on UNUSEDSIGNAL */
+    input          window_parity,
     output         table_done,
     output         table_read_valid,
     output [255:0] read_word,
@@ -36,7 +42,12 @@ module atic_tap_table (
     input          cal_read_start,
     output         cal_read_done,
     output [255:0] stored_word,
-    output         cal_cancelled
+    output         cal_cancelled,
+
+    // Parity check of every read
+    output         parity_fail,
+    output [1:0]   parity_fail_kind,
+    output [7:0]   parity_fail_index
 );
 
     reg  [7:0]   lookup_index_q;
@@ -64,6 +75,18 @@ module atic_tap_table (
     reg          cal_read_done_q;
     reg          cal_cancelled_q;
 
+    reg          commit_parity;
+    reg  [7:0]   read_index;
+    reg  [1:0]   check_kind;
+    reg  [7:0]   check_index;
+    reg  [15:0]  partial_parity;
+    reg  [1:0]   partial_kind;
+    reg  [7:0]   partial_index;
+    reg          parity_fail_q;
+    reg  [1:0]   parity_fail_kind_q;
+    reg  [7:0]   parity_fail_index_q;
+    integer      group;
+
     // Lookup index register beside the east pins
     always @(posedge clk) begin
         lookup_index_q <= lookup_index;
@@ -108,8 +131,8 @@ module atic_tap_table (
                                clear_request ? clear_address :
                                table_index;
     wire         use_window = ~commit_request & ~clear_request;
-    wire [255:0] ram_write_data = ({256{commit_request}} & commit_word) |
-                                  ({256{use_window}} & table_window);
+    wire [255:0] ram_write_data = ({256{commit_request}} & {commit_parity, commit_word[254:0]}) |
+                                  ({256{use_window}} & {window_parity, table_window[254:0]});
     wire [255:0] ram_read_data;
 
     atic_sram_256x128 u_ram_table_0 (
@@ -132,6 +155,12 @@ module atic_tap_table (
         .read_data    (ram_read_data[255:128])
     );
 
+    // The candidate does not change from its last update to the commit, so
+    // its parity is taken every cycle and is current when the commit is granted.
+    always @(posedge clk) begin
+        commit_parity <= ^commit_word[254:0];
+    end
+
     // Pending requests
     always @(posedge clk) begin
         if (rst) begin
@@ -166,9 +195,11 @@ module atic_tap_table (
         end
     end
 
-    // Read register beside the macros, loaded only after a read edge
+    // Read register beside the macros, loaded only after a read edge.
+    // Calibration reads load it too, for the parity check. Its lookup and
+    // window loads take it only in the cycle after their own read.
     always @(posedge clk) begin
-        if (lookup_read_valid | axi_read_issued) begin
+        if (lookup_read_valid | axi_read_issued | cal_read_issued) begin
             read_word_q <= ram_read_data;
         end
     end
@@ -212,6 +243,38 @@ module atic_tap_table (
         end
     end
 
+    // Parity check: kind 1 lookup, 2 AXI read, 3 calibration read, 0 none
+    always @(posedge clk) begin
+        read_index <= ram_address;
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            check_kind <= 2'd0;
+            partial_kind <= 2'd0;
+            parity_fail_q <= 1'b0;
+            parity_fail_kind_q <= 2'd0;
+        end else begin
+            check_kind <= {axi_read_issued | cal_read_issued, lookup_read_valid | cal_read_issued};
+            partial_kind <= check_kind;
+            parity_fail_q <= (partial_kind != 2'd0) & (^partial_parity);
+            parity_fail_kind_q <= partial_kind;
+        end
+    end
+
+    always @(posedge clk) begin
+        check_index <= read_index;
+        partial_index <= check_index;
+        parity_fail_index_q <= partial_index;
+    end
+
+    // Partial parities west of the read register
+    always @(posedge clk) begin
+        for (group = 0; group < 16; group = group + 1) begin
+            partial_parity[group] <= ^read_word_q[16*group +: 16];
+        end
+    end
+
     // An AXI write to the calibrated index before the commit cancels it
     always @(posedge clk) begin
         if (rst | ~cal_busy) begin
@@ -231,5 +294,8 @@ module atic_tap_table (
     assign cal_read_done = cal_read_done_q;
     assign stored_word = stored_word_q;
     assign cal_cancelled = cal_cancelled_q;
+    assign parity_fail = parity_fail_q;
+    assign parity_fail_kind = parity_fail_kind_q;
+    assign parity_fail_index = parity_fail_index_q;
 
 endmodule
