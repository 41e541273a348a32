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
diff --git a/tb/atic_reference.svh b/tb/atic_reference.svh
index c6afd63..0e02e40 100644
--- a/tb/atic_reference.svh
+++ b/tb/atic_reference.svh
@@ -137,6 +137,32 @@
         return (correlation + (longint'(1) <<< (shift - 1))) >>> shift;
     endfunction
 
+    // Word as the table stores it: bit 255 is the even parity of bits 254:0,
+    // inverted for a TABLE_WRITE taken while PARITY_INVERT is set
+    function automatic logic [255:0] parity_word(input logic [255:0] word, input bit invert = 1'b0);
+        return {(^word[254:0]) ^ invert, word[254:0]};
+    endfunction
+
+    function automatic bit parity_fails(input logic [255:0] word);
+        return ^word;
+    endfunction
+
+    // Capture window of a data set, as the bench sent it, for model_calibration
+    task automatic model_load_window(input int dataset);
+        for (int n = 0; n < WINDOW_CYCLES; n++) begin
+            logic [51:0] line;
+            line = windows[dataset * WINDOW_CYCLES + n];
+            model_main[2 * n] = signed_field({204'd0, line}, 0, 8);
+            model_main[2 * n + 1] = signed_field({204'd0, line}, 8, 8);
+            model_upper[2 * n] = signed_field({204'd0, line}, 16, 8);
+            model_upper[2 * n + 1] = signed_field({204'd0, line}, 24, 8);
+            model_lower[2 * n] = signed_field({204'd0, line}, 32, 8);
+            model_lower[2 * n + 1] = signed_field({204'd0, line}, 40, 8);
+            model_decision[2 * n] = line[48] ? 1 : -1;
+            model_decision[2 * n + 1] = line[49] ? 1 : -1;
+        end
+    endtask
+
     // Baseline, fit passes, replay and the commit decision of one calibration
     function automatic void model_calibration(inout calibration_t c);
         tap_array_t upper;
@@ -201,6 +227,7 @@
         candidate[245:240] = 6'(upper_offset);
         candidate[251:246] = 6'(lower_offset);
         candidate[252] = 1'b1;
+        candidate = parity_word(candidate);
         c.outcome = c.replay < c.baseline ? OUTCOME_COMMITTED : OUTCOME_NOT_BETTER;
-        c.after = c.outcome == OUTCOME_COMMITTED ? candidate : stored;
+        c.after = c.outcome == OUTCOME_COMMITTED ? candidate : parity_word(stored);
     endfunction
diff --git a/tb/atic_tb.sv b/tb/atic_tb.sv
index e75faad..d13a289 100644
--- a/tb/atic_tb.sv
+++ b/tb/atic_tb.sv
@@ -17,6 +17,7 @@ module atic_tb;
     localparam logic [11:0] REG_IRQ_ENABLE   = 12'h02C;
     localparam logic [11:0] REG_ERROR        = 12'h030;
     localparam logic [11:0] REG_TEST_CONTROL = 12'h034;
+    localparam logic [11:0] REG_PARITY_LOG   = 12'h038;
     localparam logic [11:0] REG_TABLE_INDEX  = 12'h040;
     localparam logic [11:0] REG_TABLE_WINDOW = 12'h060;
 
@@ -33,6 +34,13 @@ module atic_tb;
     localparam int IRQ_CAPTURE_DONE = 2;
     localparam int IRQ_TABLE_DONE = 3;
     localparam int IRQ_ERROR = 4;
+    localparam int IRQ_PARITY = 5;
+
+    localparam int STATUS_PARITY_ERROR = 10;
+
+    localparam int READ_LOOKUP = 1;
+    localparam int READ_TABLE = 2;
+    localparam int READ_CALIBRATION = 3;
 
     localparam int ERR_ARM = 0;
     localparam int ERR_CAL = 1;
@@ -242,6 +250,7 @@ module atic_tb;
     // Tap table shadow and lookup scoreboard
 
     logic [255:0] shadow [0:255];
+    bit           parity_invert = 1'b0;
     bit           known [0:255];
     bit           pending [0:255];
     logic [255:0] pending_word [0:255];
@@ -263,13 +272,17 @@ module atic_tb;
     int lookup_answer_from = NEVER;
     int lookup_cycles_max = 0;
     int lookups_answered = 0;
+    int last_answer_edge = NEVER;
+    logic [255:0] last_answer_word = '0;
+    int failing_answers = 0;
+    int first_failing_index = -1;
     int rule_breaks_allowed = 0;
     int rule_breaks_seen = 0;
     int last_rule_break_edge = NEVER;
 
     // Word that a TABLE_WRITE of this window leaves in the table
     function automatic logic [255:0] written_word(input logic [255:0] word);
-        return word;
+        return parity_word(word, parity_invert);
     endfunction
 
     function automatic void table_forget_all;
@@ -508,6 +521,12 @@ module atic_tb;
             if (latency > lookup_cycles_max) lookup_cycles_max = latency;
             lookups_answered++;
             if (lookup_answers_on) lookup_answers[entry.edge_sampled] = s_lookup_word;
+            last_answer_edge = entry.edge_sampled;
+            last_answer_word = s_lookup_word;
+            if (parity_fails(s_lookup_word)) begin
+                failing_answers++;
+                if (first_failing_index < 0) first_failing_index = int'(entry.index);
+            end
             if (latency != LOOKUP_LATENCY)
                 fail($sformatf("lookup of index %0d sampled at edge %0d answered after %0d cycles",
                                entry.index, entry.edge_sampled, latency));
@@ -788,7 +807,7 @@ module atic_tb;
         axi_release();
     endtask
 
-    logic [4:0] irq_enable_shadow = '0;
+    logic [5:0] irq_enable_shadow = '0;
 
     task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe = 4'hF);
@@ -797,7 +816,7 @@ module atic_tb;
         if (response !== 2'b00)
             fail($sformatf("write of %h to %h answered %b", data, address, response));
         else if (address[11:2] == REG_IRQ_ENABLE[11:2] && strobe[0])
-            irq_enable_shadow = data[4:0];
+            irq_enable_shadow = data[5:0];
     endtask
 
     // A pending cause that is enabled has reached irq by the time its read is answered
@@ -809,8 +828,8 @@ module atic_tb;
         if ($isunknown(data))
             fail($sformatf("read of %h returned unknown bits %h", address, data));
         if (address[11:2] == REG_IRQ_STATUS[11:2] && response === 2'b00
-            && (data[4:0] & irq_enable_shadow) != 0 && irq !== 1'b1)
-            fail($sformatf("irq low with causes %b pending and enabled", data[4:0] & irq_enable_shadow));
+            && (data[5:0] & irq_enable_shadow) != 0 && irq !== 1'b1)
+            fail($sformatf("irq low with causes %b pending and enabled", data[5:0] & irq_enable_shadow));
     endtask
 
     task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
@@ -919,6 +938,7 @@ module atic_tb;
         reset_f1 = edge_count + 1;
         lookup_answer_from = NEVER;
         irq_enable_shadow = '0;
+        parity_invert = 1'b0;
         // a lookup sampled at F1 - 1 would be answered at the first reset edge
         while (lookups.size() > 0 && lookups[lookups.size() - 1].edge_sampled >= reset_f1 - 1)
             void'(lookups.pop_back());
@@ -1099,16 +1119,16 @@ module atic_tb;
         write_register(REG_IRQ_STATUS, 32'h1 << IRQ_CAPTURE_DONE);
         read_register(REG_IRQ_STATUS, status);
         if (status[IRQ_CAPTURE_DONE]) fail("CAPTURE_DONE not cleared by writing 1");
-        if ((status[4:0] & irq_enable_shadow) == 0) wait_irq_low("CAPTURE_DONE cleared");
+        if ((status[5:0] & irq_enable_shadow) == 0) wait_irq_low("CAPTURE_DONE cleared");
     endtask
 
     // Each pending cause drives irq through its own enable bit
     task automatic check_irq_bits(input string what);
         logic [31:0] pending_causes;
-        logic [4:0] saved;
+        logic [5:0] saved;
         saved = irq_enable_shadow;
         read_register(REG_IRQ_STATUS, pending_causes);
-        for (int i = 0; i < 5; i++) begin
+        for (int i = 0; i < 6; i++) begin
             int waited;
             write_register(REG_IRQ_ENABLE, 32'h1 << i);
             waited = 0;
@@ -1157,7 +1177,7 @@ module atic_tb;
         c.baseline = int'(expected[13:0]);
         c.replay = int'(expected[29:16]);
         c.outcome = int'(expected[33:32]);
-        c.after = case_line(dataset, record, 7 + taps - 8);
+        c.after = parity_word(case_line(dataset, record, 7 + taps - 8));
         return c;
     endfunction
 
@@ -1302,6 +1322,7 @@ module atic_tb;
         expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE default");
         expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR default");
         expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "TEST_CONTROL default");
+        expect_register(REG_PARITY_LOG, 32'hFFFF_FFFF, 32'h0, "PARITY_LOG default");
         expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0, "TABLE_INDEX default");
         for (int i = 0; i < 8; i++)
             expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "TABLE_WINDOW default");
@@ -1318,9 +1339,12 @@ module atic_tb;
         write_register(REG_DET_LATENCY, 32'hFFFF_FFFF);
         expect_register(REG_DET_LATENCY, 32'hFFFF_FFFF, 32'h0000_007F, "DET_LATENCY bits");
         write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_001F, "IRQ_ENABLE bits");
+        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_003F, "IRQ_ENABLE bits");
         write_register(REG_TEST_CONTROL, 32'hFFFF_FFFF);
-        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "TEST_CONTROL bits");
+        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h1, "TEST_CONTROL bits");
+        write_register(REG_TEST_CONTROL, 32'h0);
+        write_register(REG_PARITY_LOG, 32'hFFFF_FFFF);
+        expect_register(REG_PARITY_LOG, 32'hFFFF_FFFF, 32'h0, "PARITY_LOG bits");
         write_register(REG_TABLE_INDEX, 32'hFFFF_FFFF);
         expect_register(REG_TABLE_INDEX, 32'hFFFF_FFFF, 32'h0000_00FF, "TABLE_INDEX bits");
         for (int i = 0; i < 8; i++) begin
@@ -1350,7 +1374,7 @@ module atic_tb;
         expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no command without its strobe");
 
         unmapped[0] = 12'h01C;
-        unmapped[1] = 12'h038;
+        unmapped[1] = 12'h048;
         unmapped[2] = 12'h03C;
         unmapped[3] = 12'h044;
         unmapped[4] = 12'h05C;
@@ -2256,6 +2280,485 @@ module atic_tb;
         lookup_focus = -1;
     endtask
 
+    // ------------------------------------------------------------------
+    // Tap-word parity
+
+    int read_lag = NEVER;
+
+    task automatic measure_read_lag;
+        logic [31:0] data;
+        logic [1:0] response;
+        int drive_edge;
+        @(drive_event);
+        drive_edge = next_drive_edge();
+        axi_read_raw(REG_ID, data, response);
+        read_lag = axi_accept_edge - drive_edge;
+    endtask
+
+    task automatic read_accepted_at(input logic [11:0] address, input int target, input string what,
+                                    output logic [31:0] data);
+        logic [1:0] response;
+        if ((target - read_lag - next_drive_edge()) % 2 != 0) axi_phase_flip();
+        while (next_drive_edge() + read_lag < target) @(drive_event);
+        axi_read_raw(address, data, response);
+        if (response !== 2'b00) fail($sformatf("%s: answered %b", what, response));
+        if (axi_accept_edge != target)
+            fail($sformatf("%s: read accepted at edge %0d instead of %0d", what, axi_accept_edge, target));
+    endtask
+
+    function automatic logic [31:0] parity_log_value(input int index, input int kind);
+        return (32'(kind) << 16) | (32'(index) << 8) | 32'h1;
+    endfunction
+
+    task automatic expect_parity(input bit failed, input int index, input int kind, input string what);
+        logic [31:0] data;
+        read_register(REG_PARITY_LOG, data);
+        if (data !== (failed ? parity_log_value(index, kind) : 32'h0))
+            fail($sformatf("%s: PARITY_LOG reads %h, expected %h", what, data,
+                           failed ? parity_log_value(index, kind) : 32'h0));
+        read_register(REG_STATUS, data);
+        if (data[STATUS_PARITY_ERROR] !== failed)
+            fail($sformatf("%s: STATUS.PARITY_ERROR is %b", what, data[STATUS_PARITY_ERROR]));
+    endtask
+
+    task automatic expect_parity_cause(input bit set, input string what);
+        logic [31:0] data;
+        read_register(REG_IRQ_STATUS, data);
+        if (data[IRQ_PARITY] !== set)
+            fail($sformatf("%s: IRQ_STATUS.PARITY is %b, expected %b", what, data[IRQ_PARITY], set));
+    endtask
+
+    task automatic parity_clear_all;
+        write_register(REG_PARITY_LOG, 32'h1);
+        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY);
+    endtask
+
+    task automatic set_parity_invert(input bit value);
+        write_register(REG_TEST_CONTROL, 32'(value));
+        parity_invert = value;
+    endtask
+
+    task automatic store_bad_word(input int index, input logic [255:0] word);
+        set_parity_invert(1'b1);
+        table_write(index, word);
+        set_parity_invert(1'b0);
+        if (!parity_fails(shadow[index])) fail($sformatf("word %0d stored with PARITY_INVERT has even weight", index));
+    endtask
+
+    task automatic lookup_and_wait(input int index);
+        int lookup_edge;
+        @(drive_event);
+        lookup_edge = edge_count + 2;
+        lookup_script[lookup_edge] = index;
+        while (sample_edge < lookup_edge + 8) @(drive_event);
+    endtask
+
+    task automatic table_read_command(input int index);
+        write_register(REG_TABLE_INDEX, 32'(index));
+        write_register(REG_CTRL, 32'h1 << TABLE_READ);
+        wait_table_idle("TABLE_READ");
+    endtask
+
+    // A failing lookup at a chosen edge E. The read is at E+1 and reports at
+    // E+5, so irq rises at the first axi_clk edge after E+5, and a read of
+    // PARITY_LOG whose handshake is at E+6 or later returns the lookup. The
+    // phase moves E against axi_clk, since a report one cycle late shows at
+    // irq only when E+6 is an axi_clk edge.
+    task automatic parity_lookup_timed(input int index, input int phase, input string what);
+        logic [31:0] data;
+        int lookup_edge;
+        int report_edge;
+        int read_edge;
+        int expected_rise;
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PARITY);
+        wait_irq_low(what);
+        @(drive_event);
+        lookup_edge = edge_count + 8 + phase;
+        report_edge = lookup_edge + 5;
+        lookup_script[lookup_edge] = index;
+        read_edge = axi_edge_from(report_edge + 1);
+        read_accepted_at(REG_PARITY_LOG, read_edge, what, data);
+        if (data !== parity_log_value(index, READ_LOOKUP))
+            fail($sformatf("%s: PARITY_LOG read at edge %0d, for a lookup sampled at %0d, returns %h", what,
+                           read_edge, lookup_edge, data));
+        while (sample_edge < report_edge + 6) @(drive_event);
+        expected_rise = axi_edge_after(report_edge);
+        if (irq_rise_edge - 1 != expected_rise)
+            fail($sformatf("%s: irq rose at edge %0d for a lookup sampled at %0d, expected %0d", what,
+                           irq_rise_edge - 1, lookup_edge, expected_rise));
+        if (last_answer_edge != lookup_edge || last_answer_word !== shadow[index] || !parity_fails(last_answer_word))
+            fail($sformatf("%s: lookup of %0d answered %h, expected the stored word %h with odd weight", what,
+                           index, last_answer_word, shadow[index]));
+        progress($sformatf("%s: lookup sampled at %0d, irq rose at %0d, PARITY_LOG read at %0d", what, lookup_edge,
+                           irq_rise_edge - 1, read_edge));
+    endtask
+
+    // Corrupted words met by every kind of read, then replaced by a
+    // TABLE_WRITE, a commit and a clear; commits of both parities
+    task automatic test_parity;
+        calibration_t c;
+        logic [31:0] status;
+        logic [31:0] data;
+        logic [255:0] word;
+        int first_edge;
+        int done_lag;
+        int rise;
+        boot();
+        lookup_mode = LOOKUP_OFF;
+        measure_command_lag();
+        measure_read_lag();
+        write_register(REG_IRQ_STATUS, 32'h3F);
+        parity_clear_all();
+        expect_parity(1'b0, 0, 0, "after the boot clear");
+
+        // corrupted through PARITY_INVERT; writes are not checked
+        set_parity_invert(1'b1);
+        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h1, "PARITY_INVERT set");
+        word = random_word();
+        table_write(40, word);
+        set_parity_invert(1'b0);
+        store_bad_word(41, random_word());
+        expect_parity(1'b0, 0, 0, "after two writes of bad parity");
+        expect_parity_cause(1'b0, "after two writes of bad parity");
+
+        // lookup: flag, log, cause and irq at their edges, word as stored
+        parity_lookup_timed(40, 0, "first failing lookup");
+        expect_parity(1'b1, 40, READ_LOOKUP, "failing lookup");
+        expect_parity_cause(1'b1, "failing lookup");
+        if (irq !== 1'b1) fail("irq low with PARITY pending and enabled");
+
+        // the cause and the log clear apart, and the log keeps the first failure
+        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY);
+        wait_irq_low("PARITY cleared");
+        expect_parity(1'b1, 40, READ_LOOKUP, "PARITY cleared alone");
+        lookup_and_wait(41);
+        expect_parity(1'b1, 40, READ_LOOKUP, "second failing lookup");
+        expect_parity_cause(1'b1, "second failing lookup");
+        write_register(REG_PARITY_LOG, 32'h1);
+        expect_parity(1'b0, 0, 0, "PARITY_LOG cleared alone");
+        expect_parity_cause(1'b1, "PARITY_LOG cleared alone");
+        parity_clear_all();
+        wait_irq_low("both cleared");
+        parity_lookup_timed(41, 1, "failing lookup after the clear");
+        expect_parity(1'b1, 41, READ_LOOKUP, "failing lookup after the clear");
+
+        // every index once: the log holds the lowest bad index
+        parity_clear_all();
+        lookup_mode = LOOKUP_SWEEP;
+        lookup_sweep_next = 0;
+        while (lookup_sweep_next < 256) @(drive_event);
+        lookup_drain();
+        repeat (8) @(drive_event);
+        expect_parity(1'b1, 40, READ_LOOKUP, "lookup of every index");
+
+        // TABLE_READ reports two edges after TABLE_DONE is set
+        parity_clear_all();
+        write_register(REG_IRQ_STATUS, 32'h3F);
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE_DONE);
+        wait_irq_low("before TABLE_READ");
+        write_register(REG_TABLE_INDEX, 32'd39);
+        write_register(REG_CTRL, 32'h1 << TABLE_READ);
+        first_edge = axi_accept_edge;
+        wait_irq_rise(first_edge, 200, "TABLE_DONE of a clean TABLE_READ", rise);
+        done_lag = rise - first_edge;
+        wait_table_idle("clean TABLE_READ");
+        expect_parity(1'b0, 0, 0, "clean TABLE_READ");
+        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE);
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PARITY);
+        wait_irq_low("before a failing TABLE_READ");
+        write_register(REG_TABLE_INDEX, 32'd40);
+        write_register(REG_CTRL, 32'h1 << TABLE_READ);
+        first_edge = axi_accept_edge;
+        wait_irq_rise(first_edge, 200, "PARITY of a failing TABLE_READ", rise);
+        if (rise - first_edge != done_lag + 2)
+            fail($sformatf("PARITY of a TABLE_READ at irq %0d cycles after the command, TABLE_DONE after %0d",
+                           rise - first_edge, done_lag));
+        progress($sformatf("TABLE_READ: irq %0d cycles after the command for TABLE_DONE, %0d for PARITY", done_lag,
+                           rise - first_edge));
+        wait_table_idle("failing TABLE_READ");
+        expect_parity(1'b1, 40, READ_TABLE, "failing TABLE_READ");
+        for (int i = 0; i < 8; i++)
+            expect_register(REG_TABLE_WINDOW + 12'(4 * i), 32'hFFFF_FFFF, shadow[40][32 * i +: 32],
+                            "window after a failing TABLE_READ");
+
+        // a read after TABLE_BUSY is seen low returns the flag
+        parity_clear_all();
+        table_read_command(41);
+        expect_parity(1'b1, 41, READ_TABLE, "PARITY_LOG read right after TABLE_BUSY drops");
+
+        // TABLE_WRITE of the bad word read back stores it with good parity
+        word = shadow[41];
+        table_write_command(41, written_word(word));
+        if (parity_fails(shadow[41])) fail("bench table model keeps bad parity after a TABLE_WRITE");
+        parity_clear_all();
+        table_check(41, "TABLE_WRITE over a bad word");
+        lookup_and_wait(41);
+        expect_parity(1'b0, 0, 0, "reads after a TABLE_WRITE over a bad word");
+        expect_parity_cause(1'b0, "reads after a TABLE_WRITE over a bad word");
+
+        // calibration read of a bad word, then a commit of odd weight over it
+        write_register(REG_IRQ_ENABLE, 32'h0);
+        capture(ALPHA, 3'b111, case_latency(ALPHA));
+        c = calibration_case(ALPHA, 3);
+        if (c.outcome != OUTCOME_COMMITTED || !c.after[255])
+            fail("the odd-weight commit needs a case that commits a word of odd weight");
+        store_bad_word(c.index, '0);
+        c.mode = 2;
+        calibration_setup(c);
+        write_register(REG_IRQ_STATUS, 32'h3F);
+        parity_clear_all();
+        write_register(REG_IRQ_ENABLE, (32'h1 << IRQ_PARITY) | (32'h1 << IRQ_PASS_DONE));
+        wait_irq_low("before a calibration over a bad word");
+        calibration_start(c);
+        wait_irq_rise(cal_start_edge, 4300, "calibration read of a bad word", rise);
+        read_register(REG_IRQ_STATUS, data);
+        if (data[IRQ_PARITY] !== 1'b1 || data[IRQ_PASS_DONE] !== 1'b0)
+            fail($sformatf("first irq of a calibration over a bad word: IRQ_STATUS %b, expected PARITY before PASS_DONE",
+                           data[5:0]));
+        // the pass budget leaves 64 cycles for the fill, the update and the word read
+        if (rise - cal_start_edge > 64)
+            fail($sformatf("PARITY of the calibration read at irq %0d cycles after CAL_START", rise - cal_start_edge));
+        progress($sformatf("calibration read of a bad word: irq %0d cycles after CAL_START", rise - cal_start_edge));
+        expect_parity(1'b1, c.index, READ_CALIBRATION, "calibration read of a bad word");
+        write_register(REG_IRQ_ENABLE, 32'h0);
+        calibration_wait(c, status);
+        calibration_check(c, status, OUTCOME_COMMITTED, "odd-weight commit over a bad word");
+        parity_clear_all();
+        lookup_and_wait(c.index);
+        table_check(c.index, "after the odd-weight commit");
+        expect_parity(1'b0, 0, 0, "reads after a commit over a bad word");
+
+        // a commit of even weight, from the reference model on the same window
+        model_load_window(ALPHA);
+        c.index = 91;
+        c.passes = 1;
+        c.from_stored = 1'b0;
+        c.shift = 19;
+        c.mode = 0;
+        c.word = '0;
+        model_calibration(c);
+        progress($sformatf("even-weight commit: counts %0d/%0d, outcome %0d, word %h", c.baseline, c.replay,
+                           c.outcome, c.after));
+        if (c.outcome != OUTCOME_COMMITTED || c.after[255])
+            fail("the even-weight commit needs settings that commit a word of even weight");
+        calibration_run(c, "even-weight commit");
+        parity_clear_all();
+        lookup_and_wait(c.index);
+        expect_parity(1'b0, 0, 0, "reads after the even-weight commit");
+
+        // a clear over bad words, under lookups: only the old word fails
+        store_bad_word(200, random_word());
+        store_bad_word(255, random_word());
+        parity_clear_all();
+        failing_answers = 0;
+        first_failing_index = -1;
+        lookup_focus = 255;
+        lookup_focus_percent = 60;
+        lookup_mode = LOOKUP_DENSE;
+        table_clear();
+        lookup_drain();
+        repeat (8) @(drive_event);
+        progress($sformatf("clear over bad words: %0d lookups returned a bad word", failing_answers));
+        if (failing_answers == 0) expect_parity(1'b0, 0, 0, "clear with no lookup of an old word");
+        else expect_parity(1'b1, first_failing_index, READ_LOOKUP, "clear under lookups of bad words");
+        parity_clear_all();
+        lookup_mode = LOOKUP_SWEEP;
+        lookup_sweep_next = 0;
+        while (lookup_sweep_next < 256) @(drive_event);
+        lookup_drain();
+        table_check(200, "after the clear");
+        table_check(255, "after the clear");
+        expect_parity(1'b0, 0, 0, "every index after the clear");
+        expect_parity_cause(1'b0, "every index after the clear");
+        lookup_focus = -1;
+    endtask
+
+    // A failing read against the clear of the flag or cause, PARITY_INVERT
+    // against a TABLE_WRITE held back by a lookup burst, and each reset alone
+    task automatic test_parity_races;
+        logic [31:0] data;
+        logic [255:0] word;
+        int turn [0:1];
+        int accepted;
+        int burst_end;
+        boot();
+        lookup_mode = LOOKUP_OFF;
+        measure_command_lag();
+        measure_read_lag();
+        store_bad_word(50, random_word());
+        store_bad_word(51, random_word());
+        store_bad_word(70, random_word());
+        store_bad_word(71, random_word());
+        write_register(REG_IRQ_STATUS, 32'h3F);
+
+        // A TABLE_READ of word 50 fails first; then a lookup of word 51
+        // reports cycle by cycle around a write-one-to-clear of PARITY_LOG
+        // (sweep 0) or of IRQ_STATUS.PARITY (sweep 1). Before the clear the
+        // report is wiped with the old one; from the clearing cycle on it
+        // stands, and the log must hold the lookup, never the TABLE_READ.
+        for (int sweep = 0; sweep < 2; sweep++) begin
+            turn[sweep] = NEVER;
+            for (int offset = -10; offset <= 2; offset++) begin
+                string what;
+                int clear_edge;
+                bit kept;
+                what = $sformatf("%s clear with a failing lookup at offset %0d",
+                                 sweep == 0 ? "PARITY_LOG" : "IRQ_STATUS.PARITY", offset);
+                parity_clear_all();
+                table_read_command(50);
+                @(drive_event);
+                clear_edge = axi_edge_from(next_drive_edge() + command_lag + 12);
+                lookup_script[clear_edge + offset] = 51;
+                if (sweep == 0) write_accepted_at(REG_PARITY_LOG, 32'h1, clear_edge, what, accepted);
+                else write_accepted_at(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY, clear_edge, what, accepted);
+                while (sample_edge < clear_edge + offset + 10) @(drive_event);
+                if (sweep == 0) begin
+                    read_register(REG_PARITY_LOG, data);
+                    if (data !== 32'h0 && data !== parity_log_value(51, READ_LOOKUP))
+                        fail($sformatf("%s: PARITY_LOG reads %h, expected 0 or the lookup %h", what, data,
+                                       parity_log_value(51, READ_LOOKUP)));
+                    kept = data !== 32'h0;
+                end else begin
+                    read_register(REG_IRQ_STATUS, data);
+                    kept = data[IRQ_PARITY];
+                end
+                if (kept && turn[sweep] == NEVER) turn[sweep] = offset;
+                if (!kept && turn[sweep] != NEVER)
+                    fail($sformatf("%s: cleared, but kept at offset %0d", what, turn[sweep]));
+                if (debug) progress($sformatf("%s: %s", what, kept ? "kept" : "cleared"));
+            end
+            if (turn[sweep] == NEVER || turn[sweep] == -10)
+                fail($sformatf("%s sweep did not turn from cleared to kept (first kept at %0d)",
+                               sweep == 0 ? "PARITY_LOG" : "IRQ_STATUS.PARITY", turn[sweep]));
+        end
+        progress($sformatf("clear sweeps: PARITY_LOG kept from offset %0d, IRQ_STATUS.PARITY from %0d", turn[0],
+                           turn[1]));
+        // Both clears act in the same cycle after their handshake, so a
+        // failure in the clearing cycle is lost if the log turns later.
+        if (turn[0] != turn[1])
+            fail($sformatf("PARITY_LOG turns at offset %0d and the cause at %0d", turn[0], turn[1]));
+
+        // failing lookups in consecutive cycles: the log keeps the first
+        rule_breaks_allowed = 1;
+        for (int order = 0; order < 2; order++) begin
+            int lookup_edge;
+            parity_clear_all();
+            @(drive_event);
+            lookup_edge = edge_count + 4;
+            lookup_script[lookup_edge] = order == 0 ? 50 : 51;
+            lookup_script[lookup_edge + 1] = order == 0 ? 51 : 50;
+            while (sample_edge < lookup_edge + 8) @(drive_event);
+            expect_parity(1'b1, order == 0 ? 50 : 51, READ_LOOKUP, "failing lookups back to back");
+            expect_parity_cause(1'b1, "failing lookups back to back");
+        end
+        rule_breaks_allowed = 0;
+
+        // PARITY_INVERT written around a TABLE_WRITE that a burst holds back
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE_DONE);
+        for (int invert = 0; invert < 2; invert++) begin
+            string what;
+            what = $sformatf("TABLE_WRITE in a burst with PARITY_INVERT %0d", invert);
+            parity_clear_all();
+            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE);
+            wait_irq_low(what);
+            set_parity_invert(1'(invert));
+            word = random_word();
+            write_register(REG_TABLE_INDEX, 32'd60);
+            for (int i = 0; i < 8; i++) write_register(REG_TABLE_WINDOW + 12'(4 * i), word[32 * i +: 32]);
+            rule_breaks_allowed = 1;
+            lookup_focus = 60;
+            lookup_focus_percent = 100;
+            lookup_mode = LOOKUP_BURST;
+            hook_arm(HOOK_WRITE, 60, written_word(word), TABLE_WRITE);
+            hook_done_irq = 1'b1;
+            burst_end = edge_count + 200;
+            fork
+                begin
+                    while (edge_count < burst_end) @(drive_event);
+                    lookup_mode = LOOKUP_DENSE;
+                end
+            join_none
+            write_register(REG_CTRL, 32'h1 << TABLE_WRITE);
+            write_register(REG_TEST_CONTROL, 32'(1 - invert));
+            read_register(REG_STATUS, data);
+            if (!data[1] || edge_count >= burst_end)
+                fail($sformatf("%s: TABLE_BUSY low during the burst, so the TEST_CONTROL write proves nothing", what));
+            expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'(invert), {what, ": TEST_CONTROL written while busy"});
+            wait_table_done(what);
+            while (edge_count < burst_end + 4) @(drive_event);
+            hook_kind = HOOK_NONE;
+            table_settle(60);
+            lookup_mode = LOOKUP_OFF;
+            repeat (10) @(drive_event);
+            rule_breaks_allowed = 0;
+            table_check(60, what);
+            if (shadow[60] !== parity_word(word, 1'(invert)))
+                fail($sformatf("%s: bench table model", what));
+            read_register(REG_PARITY_LOG, data);
+            if (invert == 0 ? data !== 32'h0
+                            : data !== parity_log_value(60, READ_LOOKUP) && data !== parity_log_value(60, READ_TABLE))
+                fail($sformatf("%s: PARITY_LOG reads %h after reads of the word", what, data));
+
+            // the ignored write leaves PARITY_INVERT for the next TABLE_WRITE too
+            table_write(61, random_word());
+            parity_clear_all();
+            table_check(61, {what, ", next TABLE_WRITE"});
+            if (invert == 1) expect_parity(1'b1, 61, READ_TABLE, {what, ", next TABLE_WRITE"});
+            else expect_parity(1'b0, 0, 0, {what, ", next TABLE_WRITE"});
+            set_parity_invert(1'b0);
+            write_register(REG_IRQ_STATUS, 32'h1 << IRQ_TABLE_DONE);
+        end
+        lookup_focus = -1;
+
+        // core reset alone with the flag set, failing lookups just before it
+        parity_clear_all();
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PARITY);
+        lookup_and_wait(70);
+        set_parity_invert(1'b1);
+        if (irq !== 1'b1) fail("irq low with PARITY pending before a core reset");
+        lookup_focus = 0;
+        lookup_focus_percent = 100;
+        @(drive_event);
+        lookup_script[edge_count + 3] = 70;
+        lookup_script[edge_count + 5] = 70;
+        repeat (4) @(drive_event);
+        core_reset_pulse(4, "core reset with the parity flag set");
+        repeat (12) @(drive_event);
+        expect_parity(1'b0, 0, 0, "after a core reset");
+        expect_parity_cause(1'b0, "after a core reset");
+        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "TEST_CONTROL after a core reset");
+        lookup_and_wait(70);
+        expect_parity(1'b1, 70, READ_LOOKUP, "failing lookup after a core reset");
+
+        // AXI reset alone with the flag set, under failing lookups
+        write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_PARITY);
+        set_parity_invert(1'b1);
+        lookup_focus = 70;
+        lookup_focus_percent = 30;
+        lookup_mode = LOOKUP_RANDOM;
+        axi_reset_pulse(8, "AXI reset with the parity flag set");
+        lookup_drain();
+        expect_parity(1'b1, 70, READ_LOOKUP, "after an AXI reset");
+        expect_parity_cause(1'b1, "after an AXI reset");
+        expect_register(REG_TEST_CONTROL, 32'hFFFF_FFFF, 32'h1, "TEST_CONTROL after an AXI reset");
+        set_parity_invert(1'b0);
+
+        // a failing lookup inside an AXI reset is logged
+        parity_clear_all();
+        fork
+            begin
+                wait (s_axi_aresetn === 1'b0);
+                @(drive_event);
+                lookup_script[edge_count + 3] = 71;
+            end
+        join_none
+        axi_reset_pulse(8, "AXI reset with a failing lookup inside");
+        expect_parity(1'b1, 71, READ_LOOKUP, "failing lookup inside an AXI reset");
+        expect_parity_cause(1'b1, "failing lookup inside an AXI reset");
+        if (irq !== 1'b1) fail("irq low after an AXI reset with PARITY pending");
+        lookup_focus = -1;
+    endtask
+
     // The lookup rule, lookups against AXI writes, and a burst that breaks the rule
     task automatic test_lookup_rule;
         logic [31:0] data;
@@ -2454,6 +2957,7 @@ module atic_tb;
         case (test_name)
             "workload": max_edges = 200000;
             "commit_race": max_edges = 250000;
+            "parity":      max_edges = 150000;
             default:    max_edges = 100000;
         endcase
         case (test_name)
@@ -2467,6 +2971,8 @@ module atic_tb;
             "lookup_rule": test_lookup_rule();
             "arithmetic":  test_arithmetic();
             "commit_race": test_commit_race();
+            "parity":      test_parity();
+            "parity_races": test_parity_races();
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         repeat (8) @(drive_event);
