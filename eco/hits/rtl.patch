diff -ru a/rtl/top/dbg_bank.sv b/rtl/top/dbg_bank.sv
--- a/rtl/top/dbg_bank.sv	2026-12-25 03:15:45.108229824 +0000
+++ b/rtl/top/dbg_bank.sv	2026-12-25 03:15:51.698641425 +0000
@@ -26,7 +26,8 @@
   output logic                  flush_done,
   output logic                  invalidate_done,
   output logic                  idle,
-  output logic                  ev_update
+  output logic                  ev_update,
+  output logic                  ev_hit
 );
 
   localparam int QUEUE_DEPTH = 2;
@@ -88,6 +89,7 @@
   logic [TAG_BITS-1:0]   write_tag;
   logic [UNORM_BITS-1:0] write_zmin;
   logic [UNORM_BITS-1:0] write_zmax;
+  logic                  write_hit;
 
   // eviction space
   logic [2:0]            reserved;
@@ -268,6 +270,9 @@
     write_tag <= merge_tag;
     write_zmin <= merged_zmin;
     write_zmax <= merged_zmax;
+    // the hit decision beside the write kind: 1 only for an update that merged into a valid
+    // entry of the same tag, from the read or forwarded
+    write_hit <= hit;
   end
 
   // eviction queue
@@ -356,6 +361,7 @@
       flush_done <= 1'b0;
       invalidate_done <= 1'b0;
       ev_update <= 1'b0;
+      ev_hit <= 1'b0;
     end else begin
       if (last_write & (write_kind == OP_INIT)) begin
         init_done <= 1'b1;
@@ -363,6 +369,7 @@
       flush_done <= last_write & (write_kind == CMD_FLUSH);
       invalidate_done <= last_write & (write_kind == CMD_INVALIDATE);
       ev_update <= write_valid & (write_kind == CMD_UPDATE);
+      ev_hit <= write_valid & write_hit;
     end
   end
 
diff -ru a/rtl/top/dbg_regfile.sv b/rtl/top/dbg_regfile.sv
--- a/rtl/top/dbg_regfile.sv	2026-12-25 03:15:45.109001829 +0000
+++ b/rtl/top/dbg_regfile.sv	2026-12-25 03:15:51.699527533 +0000
@@ -18,13 +18,14 @@
   input  logic [3:0]       ev_partial,
   input  logic [3:0]       ev_full,
   input  logic [BANKS-1:0] ev_update,
+  input  logic [BANKS-1:0] ev_hit,
   input  logic             ev_eviction,
   output logic             enable,
   output logic             invalidate_start
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4442_4731;
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
 
   localparam logic [13:0] WORD_ID = 14'd0;
   localparam logic [13:0] WORD_CONTROL = 14'd1;
@@ -35,6 +36,7 @@
   localparam logic [13:0] WORD_FULL = 14'd7;
   localparam logic [13:0] WORD_UPDATES = 14'd8;
   localparam logic [13:0] WORD_EVICTIONS = 14'd9;
+  localparam logic [13:0] WORD_HITS = 14'd10;
 
   logic             initialized;
   logic             idle_status;
@@ -49,6 +51,9 @@
   logic             eviction_event;
   logic [3:0]       update_sum;
   logic [3:0]       update_count;
+  logic [BANKS-1:0] hit_event;
+  logic [3:0]       hit_sum;
+  logic [3:0]       hit_count;
   logic [3:0]       step [COUNTERS];
   logic [31:0]      count [COUNTERS];
   logic [13:0]      word;
@@ -71,6 +76,8 @@
       update_event <= '0;
       eviction_event <= 1'b0;
       update_count <= '0;
+      hit_event <= '0;
+      hit_count <= '0;
     end else begin
       initialized <= init_done;
       idle_status <= idle;
@@ -83,6 +90,8 @@
       update_event <= ev_update;
       eviction_event <= ev_eviction;
       update_count <= update_sum;
+      hit_event <= ev_hit;
+      hit_count <= hit_sum;
     end
   end
 
@@ -94,6 +103,14 @@
     end
   end
 
+  // banks whose update hit in one cycle, a stage for stage copy of the update count
+  always_comb begin
+    hit_sum = '0;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      hit_sum = hit_sum + 4'(hit_event[bank]);
+    end
+  end
+
   // counters
   assign step[0] = 4'(triangle_event);
   assign step[1] = 4'(record_event);
@@ -101,6 +118,7 @@
   assign step[3] = full_event;
   assign step[4] = update_count;
   assign step[5] = 4'(eviction_event);
+  assign step[6] = hit_count;
 
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic        counter_clock;
@@ -156,6 +174,7 @@
       WORD_FULL: read_word = count[3];
       WORD_UPDATES: read_word = count[4];
       WORD_EVICTIONS: read_word = count[5];
+      WORD_HITS: read_word = count[6];
       default: read_word = '0;
     endcase
   end
diff -ru a/rtl/top/dbg_top.sv b/rtl/top/dbg_top.sv
--- a/rtl/top/dbg_top.sv	2026-12-25 03:15:45.109264621 +0000
+++ b/rtl/top/dbg_top.sv	2026-12-25 03:15:51.699275562 +0000
@@ -1148,6 +1148,7 @@
   logic [BANKS-1:0]                       bank_invalidate_done;
   logic [BANKS-1:0]                       bank_idle;
   logic [BANKS-1:0]                       ev_update;
+  logic [BANKS-1:0]                       ev_hit;
 
   dbg_bank #(
     .BANK (0)
@@ -1172,7 +1173,8 @@
     .flush_done      (bank_flush_done[0]),
     .invalidate_done (bank_invalidate_done[0]),
     .idle            (bank_idle[0]),
-    .ev_update       (ev_update[0])
+    .ev_update       (ev_update[0]),
+    .ev_hit          (ev_hit[0])
   );
 
   dbg_bank #(
@@ -1198,7 +1200,8 @@
     .flush_done      (bank_flush_done[1]),
     .invalidate_done (bank_invalidate_done[1]),
     .idle            (bank_idle[1]),
-    .ev_update       (ev_update[1])
+    .ev_update       (ev_update[1]),
+    .ev_hit          (ev_hit[1])
   );
 
   dbg_bank #(
@@ -1224,7 +1227,8 @@
     .flush_done      (bank_flush_done[2]),
     .invalidate_done (bank_invalidate_done[2]),
     .idle            (bank_idle[2]),
-    .ev_update       (ev_update[2])
+    .ev_update       (ev_update[2]),
+    .ev_hit          (ev_hit[2])
   );
 
   dbg_bank #(
@@ -1250,7 +1254,8 @@
     .flush_done      (bank_flush_done[3]),
     .invalidate_done (bank_invalidate_done[3]),
     .idle            (bank_idle[3]),
-    .ev_update       (ev_update[3])
+    .ev_update       (ev_update[3]),
+    .ev_hit          (ev_hit[3])
   );
 
   dbg_bank #(
@@ -1276,7 +1281,8 @@
     .flush_done      (bank_flush_done[4]),
     .invalidate_done (bank_invalidate_done[4]),
     .idle            (bank_idle[4]),
-    .ev_update       (ev_update[4])
+    .ev_update       (ev_update[4]),
+    .ev_hit          (ev_hit[4])
   );
 
   dbg_bank #(
@@ -1302,7 +1308,8 @@
     .flush_done      (bank_flush_done[5]),
     .invalidate_done (bank_invalidate_done[5]),
     .idle            (bank_idle[5]),
-    .ev_update       (ev_update[5])
+    .ev_update       (ev_update[5]),
+    .ev_hit          (ev_hit[5])
   );
 
   dbg_bank #(
@@ -1328,7 +1335,8 @@
     .flush_done      (bank_flush_done[6]),
     .invalidate_done (bank_invalidate_done[6]),
     .idle            (bank_idle[6]),
-    .ev_update       (ev_update[6])
+    .ev_update       (ev_update[6]),
+    .ev_hit          (ev_hit[6])
   );
 
   dbg_bank #(
@@ -1354,7 +1362,8 @@
     .flush_done      (bank_flush_done[7]),
     .invalidate_done (bank_invalidate_done[7]),
     .idle            (bank_idle[7]),
-    .ev_update       (ev_update[7])
+    .ev_update       (ev_update[7]),
+    .ev_hit          (ev_hit[7])
   );
 
   assign init_done = &bank_init_done;
@@ -1440,6 +1449,7 @@
     .ev_partial       (ev_partial),
     .ev_full          (ev_full),
     .ev_update        (ev_update),
+    .ev_hit           (ev_hit),
     .ev_eviction      (depth_valid & depth_ready),
     .enable           (enable),
     .invalidate_start (invalidate_start)
