diff -ru a/model/xbar_model.py b/model/xbar_model.py
--- a/model/xbar_model.py
+++ b/model/xbar_model.py
@@ -11,6 +11,10 @@
 REPLICA_BASE = 0x1000
 WORDS = 256
 
+# release 1.4, the major number in bits 15 to 8 and the minor in bits 7 to 0
+REVISION_ADDRESS = 0x023A
+REVISION = 0x0000_0104
+
 
 def crc16(header, beats):
     value = 0xFFFF
@@ -90,6 +94,8 @@
         if DROP_BASE <= address < DROP_BASE + 8 * CAUSES:
             offset = address - DROP_BASE
             return self.drops[offset // 8][offset % 8]
+        if address == REVISION_ADDRESS:
+            return REVISION
         return 0
 
     # a table write whose window is open lets a cell see either mask
diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -65,6 +65,8 @@
   localparam int RESET_BOTH = 2;
 
   localparam logic [15:0] LIMIT_BASE = 16'h0100;
+  localparam logic [15:0] REVISION_ADDRESS = 16'h023A;
+  localparam logic [31:0] REVISION = 32'h0000_0104;
 
   real period_ns = 0.943;
   string test;
@@ -232,6 +234,8 @@
   logic [31:0] rdata_before = '0;
   int reg_low_edges = 0;
   int reg_high_edges = 0;
+  bit revision_reset = 1'b0;
+  int revision_window_acks = 0;
 
   always @(posedge reg_clk) begin
     if (!reg_rst_n) begin
@@ -244,6 +248,17 @@
     if (reg_low_edges >= REG_RESET_SETTLE && reg_ack !== 1'b0)
       fail($sformatf("reg_ack %b at reg_clk edge %0d of the register reset", reg_ack, reg_low_edges));
     if (reg_high_edges > 0 && reg_low_edges == 0 && $isunknown(reg_ack)) fail("reg_ack unknown after the register reset");
+
+    // An acknowledge can still come on the first edges of a register reset, because the reset
+    // passes a synchronizer. The requester holds reg_addr and reg_we after its last access.
+    if (reg_low_edges == 1) revision_reset = !reg_we && reg_addr == REVISION_ADDRESS;
+    if (revision_reset && reg_low_edges >= 1 && reg_low_edges < REG_RESET_SETTLE && reg_ack !== 1'b0) begin
+      revision_window_acks++;
+      if (reg_ack !== 1'b1 || reg_rdata !== REVISION)
+        fail($sformatf("REVISION read acknowledged with %08h (reg_ack %b) on reg_clk edge %0d of a register reset, expected %08h",
+                       reg_rdata, reg_ack, reg_low_edges, REVISION));
+    end
+
     if (reg_high_edges >= 3) begin
       if (ack_before && !reg_ack && req_before && reg_req)
         fail("reg_ack fell while reg_req was still high");
@@ -731,6 +746,7 @@
     logic [31:0] rdata;
     bit acknowledged;
     bit had_work [PORTS];
+    bit revision_window_wanted;
     int opcode;
     int flags;
     int position;
@@ -739,10 +755,11 @@
     if (!$value$plusargs("test=%s", test)) test = "workload";
     load(test);
     if (script[0][7:0] != 8'(OP_SETUP)) begin
-      fail($sformatf("no script for test %s in %s", test, CASES));
+      fail($sformatf("no script for test %s in %s", test, case_folder));
       $finish;
     end
     watchdog_cycles = int'(script[2]);
+    revision_window_wanted = script[3] != 0;
 
     // power-on reset of both domains
     fork
@@ -920,6 +937,9 @@
 
     for (int i = 0; i < PORTS; i++)
       $display("BENCH input %0d sent %0d cells", i, sent_count[i]);
+    $display("BENCH %0d acknowledges of REVISION reads on the first reg_clk edges of a register reset", revision_window_acks);
+    if (revision_window_wanted && revision_window_acks == 0)
+      fail("no acknowledge of a REVISION read on the first reg_clk edges of a register reset, so none was checked");
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d checks failed in test %s", failures, test);
     $finish;
diff -ru a/tb/xbar_tb_pkg.sv b/tb/xbar_tb_pkg.sv
--- a/tb/xbar_tb_pkg.sv
+++ b/tb/xbar_tb_pkg.sv
@@ -9,8 +9,11 @@
   localparam int NO_WRITE = 255;
   localparam int NOT_ARRIVED = 1 << 30;
 
-  // sign-off runs the bench from the repository root on the patched copy of the sources
-  localparam string CASES = "build/eco/src/tests/cases/";
+  // The cases are read from tests/cases/ beside the tb/ folder that holds this file, so that a
+  // copy of the sources in the build folder reads its own. A bench compiled from the repository
+  // gets a relative name, and runs from the repository root.
+  localparam string SOURCE_NAME = "tb/xbar_tb_pkg.sv";
+  string case_folder = "";
 
   // the plane may act on the first edges after rst_n falls, because the reset passes a synchronizer
   localparam int RESET_SETTLE = 6;
@@ -159,13 +162,26 @@
     end
   endfunction
 
+  function automatic string folder_of_cases();
+    string source;
+    int root;
+    source = `__FILE__;
+    root = source.len() - SOURCE_NAME.len();
+    if (root < 0 || source.substr(root, source.len() - 1) != SOURCE_NAME) begin
+      fail($sformatf("bench source %s does not end in %s", source, SOURCE_NAME));
+      return "tests/cases/";
+    end
+    return {root == 0 ? "" : source.substr(0, root - 1), "tests/cases/"};
+  endfunction
+
   function automatic void load(string test);
     string name;
     foreach (cells[k]) cells[k] = '0;
     foreach (script[k]) script[k] = '0;
-    name = {CASES, test, "_cells.hex"};
+    case_folder = folder_of_cases();
+    name = {case_folder, test, "_cells.hex"};
     $readmemh(name, cells);
-    name = {CASES, test, "_script.hex"};
+    name = {case_folder, test, "_script.hex"};
     $readmemh(name, script);
     records = 0;
     offset[0] = 0;
@@ -174,7 +190,7 @@
       records++;
     end
     if (offset[records] + 3 > CELL_WORDS || records == MAX_RECORDS - 1)
-      fail($sformatf("%s%s_cells.hex holds more cells than the bench takes", CASES, test));
+      fail($sformatf("%s%s_cells.hex holds more cells than the bench takes", case_folder, test));
     loaded = 1'b1;
   endfunction
 
diff -ru a/tests/cases/limit_script.hex b/tests/cases/limit_script.hex
--- a/tests/cases/limit_script.hex
+++ b/tests/cases/limit_script.hex
@@ -3,6 +3,10 @@
 0000000000000000
 0000000000009c40
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 5cbe42a000000001
 0000000000000000
 0000000000000000
@@ -79,6 +83,10 @@
 0000000000000000
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000000000006
 0000000000000000
 0000000000000190
@@ -243,6 +251,10 @@
 0000000000000000
 0000000000000000
 0000000000000000
+fffffefb023a0001
+0000000000000000
+0000000000000000
+0000000000000000
 ffffffff01080001
 0000000000000000
 0000000000000000
@@ -287,10 +299,66 @@
 0000000000000000
 0000000000000000
 0000000000000000
+ffffffff02380001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff02390001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023b0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023e0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023f0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff027a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff02ba0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff033a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff063a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff0a3a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff223a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff423a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff823a0001
+0000000000000000
+0000000000000000
+0000000000000000
 0000000002030002
 0000000000000000
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000001080002
 0000000000000000
 0000000000000000
@@ -335,6 +403,58 @@
 0000000000000000
 0000000000000000
 0000000000000000
+0000000002380002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002390002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023b0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023e0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023f0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000027a0002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002ba0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000033a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000063a0002
+0000000000000000
+0000000000000000
+0000000000000000
+000000000a3a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000223a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000423a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000823a0002
+0000000000000000
+0000000000000000
+0000000000000000
 0000000000000002
 5cbe42a05cbe42a0
 0000000000000000
diff -ru a/tests/cases/readback_script.hex b/tests/cases/readback_script.hex
--- a/tests/cases/readback_script.hex
+++ b/tests/cases/readback_script.hex
@@ -1123,6 +1123,138 @@
 0000000000000000
 0000000000000000
 0000000000000000
+fffffefb023a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff02380001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff02390001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023b0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023e0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff023f0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff027a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff02ba0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff033a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff063a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff0a3a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff223a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff423a0001
+0000000000000000
+0000000000000000
+0000000000000000
+ffffffff823a0001
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000003a0002
+0d6c159b0d6c159b
+0000000000000000
+0000000000000000
+00000000021a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000022a0002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002320002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002380002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002390002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023b0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023e0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000023f0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000027a0002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000002ba0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000033a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000063a0002
+0000000000000000
+0000000000000000
+0000000000000000
+000000000a3a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000123a0002
+0d6c159b0d6c159b
+0000000000000000
+0000000000000000
+00000000223a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000423a0002
+0000000000000000
+0000000000000000
+0000000000000000
+00000000823a0002
+0000000000000000
+0000000000000000
+0000000000000000
 0000000000000003
 0000000000000000
 0000000000000001
@@ -2247,6 +2379,10 @@
 1fedc3691fedc369
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010200002
 1ab540231ab54023
 0000000000000000
@@ -3271,6 +3407,10 @@
 ee2d864cee2d864c
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010400002
 2112fbb92112fbb9
 0000000000000000
@@ -4295,6 +4435,10 @@
 d7777176d7777176
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010600002
 c185168bc185168b
 0000000000000000
@@ -5319,6 +5463,10 @@
 0dcc25c80dcc25c8
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010800002
 731ea2fc731ea2fc
 0000000000000000
@@ -6343,6 +6491,10 @@
 ebcab056ebcab056
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010a00002
 8527792485277924
 0000000000000000
@@ -7367,6 +7519,10 @@
 1b809f3f1b809f3f
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010c00002
 2096bc802096bc80
 0000000000000000
@@ -8391,6 +8547,10 @@
 f4231095f4231095
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000010e00002
 c41477afc41477af
 0000000000000000
@@ -9415,6 +9575,10 @@
 00be1c9e00be1c9e
 0000000000000000
 0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000000000004
 0000000000000000
 0000000000000005
diff -ru a/tests/cases/readwait_script.hex b/tests/cases/readwait_script.hex
--- a/tests/cases/readwait_script.hex
+++ b/tests/cases/readwait_script.hex
@@ -2,7 +2,7 @@
 000000000000003f
 0000000000000000
 000000000001d4c0
-0000000000000000
+0000000000000001
 88a9457a00000001
 0000000000000000
 0000000000000000
@@ -635,6 +635,54 @@
 0000000000000000
 0000000000000000
 0000000000000000
+00000000023a0802
+0000010400000104
+0000000000000100
+0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a0802
+0000010400000104
+0000000000000100
+0000000000000003
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a8802
+0000010400000104
+0000000000000100
+0000000000000002
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a8802
+0000010400000104
+0000000000000100
+0000000000000014
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a8002
+0000010400000104
+0000000000000000
+0000000000000002
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a8002
+0000010400000104
+0000000000000000
+0000000000000010
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
diff -ru a/tests/cases/regreset_script.hex b/tests/cases/regreset_script.hex
--- a/tests/cases/regreset_script.hex
+++ b/tests/cases/regreset_script.hex
@@ -1,7 +1,7 @@
 // generated by tests/gen_cases.py from model/xbar_model.py; do not edit
 000000000000003f
 0000000000000000
-000000000000ea60
+0000000000011170
 0000000000000000
 5a3c9617000a0001
 0000000000000000
@@ -27,6 +27,14 @@
 8040201080402010
 0000000000000100
 0000000001020408
+00000000023a000c
+0000010400000104
+0000000000000000
+0000000000000000
+fffffefb023a000c
+0000010400000104
+0000000000030100
+0000000000000000
 00000000000a0002
 5a3c96175a3c9617
 0000000000000000
diff -ru a/tests/cases/resets_script.hex b/tests/cases/resets_script.hex
--- a/tests/cases/resets_script.hex
+++ b/tests/cases/resets_script.hex
@@ -2,7 +2,7 @@
 000000000000003f
 0000000000000000
 0000000000013880
-0000000000000000
+0000000000000001
 7c6e099300000001
 0000000000000000
 0000000000000000
@@ -199,6 +199,38 @@
 0000000800000008
 0000000000000010
 0000000000000000
+00000000023a0208
+0000010400000104
+0000000000000008
+0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a0207
+0000010400000104
+0000000000000010
+0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
+00000000023a2007
+0000010400000104
+0000000000000040
+0000000000000000
+00000000023a000c
+0000010400000104
+0000000000020001
+0000000000000000
+00000000023a000c
+0000010400000104
+0000000000020002
+0000000000000000
+00000000023a0002
+0000010400000104
+0000000000000000
+0000000000000000
 0000000000000003
 0000000000000000
 0000000000000001
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -7,8 +7,9 @@
 sys.path.insert(0, str(ROOT / "model"))
 
 from xbar_model import (  # noqa: E402
-    BUSY, CAUSES, CRC, CUT, DROP_BASE, EMPTY_MASK, GROUP_BASE, LIMIT_BASE, NO_CREDIT, PORTS, STRAY,
-    WORDS, Plane, crc16, drop_address, is_multicast, replica_address,
+    BUSY, CAUSES, CRC, CUT, DROP_BASE, EMPTY_MASK, GROUP_BASE, LIMIT_BASE, NO_CREDIT, PORTS,
+    REPLICA_BASE, REVISION, REVISION_ADDRESS, STRAY, WORDS, Plane, crc16, drop_address,
+    is_multicast, replica_address,
 )
 
 CASES = ROOT / "tests" / "cases"
@@ -42,6 +43,17 @@
 CORE, REGISTER, BOTH = range(3)
 WRITE_ACCESS = 1 << 8
 
+# Addresses around REVISION: its neighbours at the top of the drop window, and every address
+# that differs from it in one bit. Five of these are mapped (three drop counters, a group word and
+# a replica word) and read their own value.
+REVISION_NEIGHBOURS = sorted({0x0238, 0x0239, 0x023B, 0x023F}
+                             | {REVISION_ADDRESS ^ 1 << bit for bit in range(16)})
+
+
+def mapped(address):
+    return (address < LIMIT_BASE + PORTS or DROP_BASE <= address < DROP_BASE + 8 * CAUSES
+            or REPLICA_BASE <= address < REPLICA_BASE + WORDS * PORTS)
+
 
 class Record:
     def __init__(self, port, phase, header, data, **options):
@@ -151,6 +163,11 @@
         self.script.append([opcode | flags << 8 | address << 16 | data << 32,
                             expect | alternative << 32, a, b])
 
+    # The run fails unless an acknowledge comes on the first edges of a register reset during a read
+    # of REVISION, so that the bench's check of its read data is not left idle.
+    def expect_revision_window(self):
+        self.script[0][3] = 1
+
     def write(self, address, data, flags=0, a=0, b=0):
         self.command(WRITE, flags, address, data, a=a, b=b)
         if not flags & (TRACKED | INTERRUPT):
@@ -270,6 +287,7 @@
 
 def limit():
     case = Case("limit", 5, 40000)
+    case.read(REVISION_ADDRESS)
     groups = case.table([0, 1])
     case.command(SPURIOUS, a=6, b=3)
     case.command(SPURIOUS, a=2, b=1)
@@ -280,6 +298,7 @@
     case.command(IDLE, a=200)
     for output, value in ((0, 3), (1, 12), (2, 1), (3, 31), (6, 0)):
         case.write(LIMIT_BASE + output, value)
+    case.read(REVISION_ADDRESS)
     case.command(IDLE, a=400)
     for output, value in ((1, 2), (3, 4), (0, 8), (6, 5), (2, 0xFFFFFFE9)):
         case.write(LIMIT_BASE + output, value)
@@ -300,10 +319,12 @@
         case.read(LIMIT_BASE + output)
     unused = (LIMIT_BASE + 8, LIMIT_BASE + 0x10, LIMIT_BASE + 0x80, 0x0300, 0x0500, 0x1000, 0x1100,
               0x8100, DROP_BASE + 8 * CAUSES, DROP_BASE + 0x40, DROP_BASE + 0x100)
+    unused += tuple(address for address in REVISION_NEIGHBOURS if not mapped(address))
     case.write(DROP_BASE + 3, 0x1234)
+    case.write(REVISION_ADDRESS, ~REVISION & 0xFFFFFFFF)
     for address in unused:
         case.write(address, 0xFFFFFFFF)
-    for address in (DROP_BASE + 3,) + unused:
+    for address in (DROP_BASE + 3, REVISION_ADDRESS) + unused:
         case.read(address)
     for address in [GROUP_BASE, GROUP_BASE + 1] + [LIMIT_BASE + output for output in range(PORTS)]:
         case.read(address)
@@ -328,7 +349,7 @@
 
 
 def regreset():
-    case = Case("regreset", 6, 60000)
+    case = Case("regreset", 6, 70000)
     limit_value, group_word, group_value = 5, 10, 0x5A3C9617
     case.write(GROUP_BASE + group_word, group_value)
     case.write(GROUP_BASE + group_word + 1, 0x01020408)
@@ -340,6 +361,9 @@
     case.command(SWEEP, RESTORE, GROUP_BASE + group_word + 1, 0x80402010, expect=0x80402010,
                  a=CORE | WRITE_ACCESS, b=0x01020408)
     case.plane.write(GROUP_BASE + group_word + 1, 0x80402010)
+    case.command(SWEEP, 0, REVISION_ADDRESS, 0, expect=REVISION, a=CORE)
+    case.command(SWEEP, 0, REVISION_ADDRESS, ~REVISION & 0xFFFFFFFF, expect=REVISION,
+                 a=CORE | WRITE_ACCESS | 3 << 16)
     case.plane.reset_core()
     case.read(GROUP_BASE + group_word)
     case.read(GROUP_BASE + group_word + 1)
@@ -642,6 +666,20 @@
     case.command(REG_RESET, FIRST_ACCESS | DURING, LIMIT_BASE + 6, 3, expect=8, a=8)
     case.plane.reset_core()
     case.command(CORE_RESET, FIRST_ACCESS, LIMIT_BASE + 4, expect=8, a=16)
+
+    # REVISION is a constant, and meets each reset as any other register does
+    case.command(REG_RESET, FIRST_ACCESS, REVISION_ADDRESS, expect=REVISION, a=8)
+    case.read(REVISION_ADDRESS)
+    case.plane.reset_core()
+    case.command(CORE_RESET, FIRST_ACCESS, REVISION_ADDRESS, expect=REVISION, a=16)
+    case.read(REVISION_ADDRESS)
+    case.plane.reset_core()
+    case.command(CORE_RESET, DURING, REVISION_ADDRESS, expect=REVISION, a=64)
+    case.command(SWEEP, 0, REVISION_ADDRESS, 0, expect=REVISION, a=REGISTER | 2 << 16)
+    case.command(SWEEP, 0, REVISION_ADDRESS, 0, expect=REVISION, a=BOTH | 2 << 16)
+    case.expect_revision_window()
+    case.plane.reset_core()
+    case.read(REVISION_ADDRESS)
     backlog(case, 12, groups, 0.25, range(1, 9))
     case.release()
     case.drain()
@@ -692,6 +730,14 @@
     for address in aliases:
         case.read(address)
 
+    # REVISION ignores a write, and the addresses around it read their own value or zero
+    case.write(REVISION_ADDRESS, ~REVISION & 0xFFFFFFFF)
+    for address in REVISION_NEIGHBOURS:
+        if not mapped(address):
+            case.write(address, 0xFFFFFFFF)
+    for address in [REVISION_ADDRESS] + REVISION_NEIGHBOURS:
+        case.read(address)
+
     # A group write meets both resets while the replicas of some inputs wait for their streams, so
     # only the others take it. Each word is held back on the inputs with one bit of their number
     # set, which gives every replica its own set of old and new words.
@@ -721,7 +767,8 @@
     address = replica_address(5, differing[0])
     case.command(CORE_RESET, FIRST_ACCESS, address, expect=case.plane.read(address), a=16)
 
-    # every input looks its groups up in its own replica, while every replica is read back
+    # every input looks its groups up in its own replica, while every replica is read back and
+    # REVISION after every 32 words
     groups = [group for group in range(4 * WORDS) if group != empty]
     for port in range(PORTS):
         for group in range(4 * differing[0], 4 * (differing[-1] + 1)):
@@ -733,6 +780,8 @@
     for word in range(WORDS):
         for replica in range(PORTS):
             case.read(replica_address(replica, word))
+        if word % 32 == 31:
+            case.read(REVISION_ADDRESS)
     case.drain()
     case.read_drops()
     case.save()
@@ -839,6 +888,17 @@
         address = replica_address(kind + 3, word[kind + 3])
         case.command(SWEEP, 0, address, 0, expect=case.plane.read(address), a=kind | step << 16)
     case.read_drops([BUSY])
+
+    # Resets during a read of REVISION. A register reset abandons it before and after the core
+    # has taken it, as both resets do. A core reset alone leaves it acknowledged.
+    for flags, delay in ((INTERRUPT, 0), (INTERRUPT, 3), (INTERRUPT | CORE_INTERRUPT, 2),
+                         (INTERRUPT | CORE_INTERRUPT, 20), (CORE_INTERRUPT, 2), (CORE_INTERRUPT, 16)):
+        if flags & CORE_INTERRUPT:
+            case.plane.reset_core()
+        case.command(READ, flags, REVISION_ADDRESS, expect=REVISION,
+                     a=ABANDONED if flags & INTERRUPT else 0, b=delay)
+        case.read(REVISION_ADDRESS)
+    case.expect_revision_window()
     case.save()
 
 
