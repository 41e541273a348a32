diff -ru a/rtl/atic_registers.v b/rtl/atic_registers.v
--- a/rtl/atic_registers.v
+++ b/rtl/atic_registers.v
@@ -86,7 +86,7 @@
     localparam [9:0] ADDR_TABLE_INDEX = 10'h010;
     localparam [6:0] ADDR_WINDOW = 7'h03;
 
-    localparam [31:0] ID_VALUE = 32'h4154_0001 + TAPS * 256;
+    localparam [31:0] ID_VALUE = 32'h4154_0002 + TAPS * 256;
 
     reg          axi_reset_q;
     reg          axi_reset_edge;
diff -ru a/tb/atic_tb.sv b/tb/atic_tb.sv
--- a/tb/atic_tb.sv
+++ b/tb/atic_tb.sv
@@ -1373,7 +1373,7 @@
         write_register(REG_ID, 32'h0);
         expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS is read-only");
         expect_register(REG_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS is read-only");
-        expect_register(REG_ID, 32'hFFFF_00FF, 32'h4154_0001, "ID is read-only");
+        expect_register(REG_ID, 32'hFFFF_00FF, 32'h4154_0002, "ID is read-only");
         expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
         if (irq !== 1'b0) fail("irq high with no cause");
 
@@ -1637,7 +1637,7 @@
     task automatic taps_from_id;
         logic [31:0] id;
         read_register(REG_ID, id);
-        if (id[31:16] !== 16'h4154 || id[7:0] !== 8'h01)
+        if (id[31:16] !== 16'h4154 || id[7:0] !== 8'h02)
             fail($sformatf("ID reads %h", id));
         taps = int'(id[15:8]);
         if (taps < 8 || taps > 12) begin
