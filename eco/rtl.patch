diff -ru a/rtl/xbar_reg_core.sv b/rtl/xbar_reg_core.sv
--- a/rtl/xbar_reg_core.sv
+++ b/rtl/xbar_reg_core.sv
@@ -28,6 +28,7 @@
   logic       select_table;
   logic       select_limit;
   logic       select_drop;
+  logic       select_revision;
   logic [2:0] replica;
 
   // writes to the replica window are ignored, so they are register accesses
@@ -38,6 +39,7 @@
   assign replica = select_replica ? access_addr[10:8] : 3'd0;
   assign select_limit = access_addr[15:3] == 13'h0020;
   assign select_drop = access_addr[15:6] == 10'h008;
+  assign select_revision = access_addr == 16'h023A;
 
   // drop counters
   logic [15:0] drop_count;
@@ -75,6 +77,8 @@
   end
 
   // register read data
+  localparam logic [31:0] REVISION = 32'h0000_0104;
+
   logic [31:0] register_rdata;
 
   always_comb begin
@@ -85,6 +89,9 @@
     if (!access_we & select_drop) begin
       register_rdata[15:0] = drop_count;
     end
+    if (!access_we & select_revision) begin
+      register_rdata = REVISION;
+    end
   end
 
   // group table access
