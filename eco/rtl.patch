--- a/rtl/xbar_group_table.sv
+++ b/rtl/xbar_group_table.sv
@@ -1,6 +1,4 @@
-module xbar_group_table #(
-  parameter bit READS = 1'b0
-) (
+module xbar_group_table (
   input  logic        clk,
   input  logic        rst_core_n,
 
@@ -11,6 +9,7 @@
 
   input  logic        table_start,
   input  logic        table_we,
+  input  logic        table_select,
   input  logic [7:0]  table_addr,
   input  logic [31:0] table_wdata,
   output logic        table_done,
@@ -39,7 +38,7 @@
       table_done <= 1'b0;
       lookup_lost <= 1'b0;
     end else begin
-      if (table_start & (table_we | READS)) begin
+      if (table_start & (table_we | table_select)) begin
         access_pending <= 1'b1;
       end else if (access_taken) begin
         access_pending <= 1'b0;
@@ -69,6 +68,6 @@
   );
 
   assign lookup_data = read_data;
-  assign table_rdata = READS ? read_data : 32'd0;
+  assign table_rdata = read_data;
 
 endmodule
--- a/rtl/xbar_plane.sv
+++ b/rtl/xbar_plane.sv
@@ -57,6 +57,7 @@
   logic [55:0] drop_event;
   logic        table_start;
   logic        table_we;
+  logic [7:0]  table_select;
   logic [7:0]  table_addr;
   logic [31:0] table_wdata;
   logic [7:0]  table_done;
@@ -94,6 +95,7 @@
     .drop_event  (drop_event),
     .table_start (table_start),
     .table_we    (table_we),
+    .table_select(table_select),
     .table_addr  (table_addr),
     .table_wdata (table_wdata),
     .table_done  (table_done),
@@ -133,9 +135,7 @@
     logic [7:0]  cut_return;
     logic [7:0]  end_return;
 
-    xbar_group_table #(
-      .READS(i == 0)
-    ) u_table (
+    xbar_group_table u_table (
       .clk         (clk),
       .rst_core_n  (rst_core_n),
       .lookup      (in_valid[i] & in_sop[i] & in_hdr[16 * i + 15]),
@@ -144,6 +144,7 @@
       .lookup_lost (lookup_lost),
       .table_start (table_start),
       .table_we    (table_we),
+      .table_select(table_select[i]),
       .table_addr  (table_addr),
       .table_wdata (table_wdata),
       .table_done  (table_done[i]),
@@ -193,11 +194,16 @@
     );
   end
 
-  // only replica 0 serves reads, the others drive zero
+  // Read data of the replica being read. It is kept as a net of its own, so that
+  // the register read mux is built as in release 1.1 and the ECO leaves it in place.
+  (* keep *) logic [31:0] replica_read_data;
+
+  assign table_rdata = replica_read_data;
+
   always_comb begin
-    table_rdata = 32'd0;
+    replica_read_data = 32'd0;
     for (int i = 0; i < 8; i++) begin
-      table_rdata = table_rdata | replica_rdata[i];
+      replica_read_data = replica_read_data | (replica_rdata[i] & {32{table_select[i]}});
     end
   end
 
--- a/rtl/xbar_reg_core.sv
+++ b/rtl/xbar_reg_core.sv
@@ -14,6 +14,7 @@
 
   output logic        table_start,
   output logic        table_we,
+  output logic [7:0]  table_select,
   output logic [7:0]  table_addr,
   output logic [31:0] table_wdata,
   input  logic [7:0]  table_done,
@@ -21,11 +22,20 @@
 );
 
   // address decode
-  logic select_table;
-  logic select_limit;
-  logic select_drop;
-
-  assign select_table = access_addr[15:8] == 8'h00;
+  logic       select_group;
+  logic       select_replica;
+  logic       window_read;
+  logic       select_table;
+  logic       select_limit;
+  logic       select_drop;
+  logic [2:0] replica;
+
+  // writes to the replica window are ignored, so they are register accesses
+  assign select_group = access_addr[15:8] == 8'h00;
+  assign select_replica = access_addr[15:11] == 5'b00010;
+  assign window_read = select_replica & !access_we;
+  assign select_table = select_group | window_read;
+  assign replica = select_replica ? access_addr[10:8] : 3'd0;
   assign select_limit = access_addr[15:3] == 13'h0020;
   assign select_drop = access_addr[15:6] == 10'h008;
 
@@ -45,7 +55,7 @@
   logic       register_access;
   logic       limit_write;
 
-  assign register_access = access_start & !select_table;
+  assign register_access = access_start & !select_group;
   assign limit_write = register_access & access_we & select_limit;
 
   always_ff @(posedge clk) begin
@@ -83,8 +93,15 @@
   logic [7:0] done_all;
   logic       table_finished;
 
+  // Only the replica being read has an access pending during a read, so any done
+  // flag ends it. The flag is kept as a net of its own, like the read data at the
+  // top, so that synthesis builds the logic behind it as in release 1.1 and the ECO
+  // can leave that in place.
+  (* keep *) logic replica_done;
+
+  assign replica_done = |table_done;
   assign done_all = done_seen | table_done;
-  assign table_finished = table_busy & (access_we ? (&done_all) : table_done[0]);
+  assign table_finished = table_busy & (access_we ? (&done_all) : replica_done);
 
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
@@ -108,20 +125,28 @@
   assign table_addr = access_addr[7:0];
   assign table_wdata = access_wdata;
 
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      table_select[i] = replica == 3'(i);
+    end
+  end
+
   // completion
   logic table_read_done;
 
-  assign table_read_done = table_busy & !access_we & table_done[0];
+  assign table_read_done = table_busy & !access_we & replica_done;
 
   always_ff @(posedge clk) begin
     if (!rst_core_n) begin
       access_done <= 1'b0;
     end else begin
-      access_done <= register_access | table_finished;
+      access_done <= (register_access & !window_read) | table_finished;
     end
   end
 
-  // read data is only taken with access_done, so it needs no reset
+  // Read data is only taken with access_done, so it needs no reset. The start
+  // of a window read loads the zero of an unmapped register, and the word of
+  // the replica follows it.
   always_ff @(posedge clk) begin
     if (register_access) begin
       access_rdata <= register_rdata;
