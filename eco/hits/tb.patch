diff -ru a/tb/dbg_top_tb.sv b/tb/dbg_top_tb.sv
--- a/tb/dbg_top_tb.sv	2026-12-25 03:18:57.426254456 +0000
+++ b/tb/dbg_top_tb.sv	2026-12-25 03:24:04.527291603 +0000
@@ -31,6 +31,7 @@
   localparam logic [15:0] ADDR_FULL = 16'h001C;
   localparam logic [15:0] ADDR_UPDATES = 16'h0020;
   localparam logic [15:0] ADDR_EVICTIONS = 16'h0024;
+  localparam logic [15:0] ADDR_HITS = 16'h0028;
   localparam logic [31:0] ID_VALUE = 32'h44424731;
 
   typedef struct packed {
@@ -693,12 +694,23 @@
   endtask
 
   task automatic check_counters(string what);
+    logic [31:0] updates;
+    logic [31:0] hits;
+    wait_status(32'h1, 32'h1, 20, {what, ", idle before the counters"});
     expect_reg(ADDR_TRIANGLES, '1, model.triangles, {what, ", TRIANGLES"});
     expect_reg(ADDR_RECORDS, '1, model.records + dropped_records, {what, ", RECORDS"});
     expect_reg(ADDR_PARTIAL, '1, model.partial_pixels, {what, ", PARTIAL_PIXELS"});
     expect_reg(ADDR_FULL, '1, model.full_pixels, {what, ", FULL_PIXELS"});
     expect_reg(ADDR_UPDATES, '1, model.updates_applied, {what, ", UPDATES"});
     expect_reg(ADDR_EVICTIONS, '1, 32'(evictions_seen - evictions_base), {what, ", EVICTIONS"});
+    expect_reg(ADDR_HITS, '1, model.hits, {what, ", HITS"});
+
+    // misses at idle
+    reg_read(ADDR_UPDATES, updates);
+    reg_read(ADDR_HITS, hits);
+    if (updates - hits !== model.misses)
+      fail($sformatf("%s: UPDATES %0d minus HITS %0d gives %0d misses, model %0d", what, updates, hits,
+                     updates - hits, model.misses));
   endtask
 
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
@@ -927,19 +939,21 @@
         fail($sformatf("result to write takes %0d cycles, limit %0d", worst, RESULT_TO_WRITE_LIMIT));
     end
     final_flush("latency");
+    check_counters("latency");
   endtask
 
   // counters read during traffic lie between earlier reads and the bench's own counts
   task automatic random_reads(int count);
-    logic [31:0] previous[6] = '{default: 0};
-    logic [15:0] addresses[6] = '{ADDR_TRIANGLES, ADDR_RECORDS, ADDR_PARTIAL, ADDR_FULL, ADDR_UPDATES, ADDR_EVICTIONS};
+    logic [31:0] previous[7] = '{default: 0};
+    logic [15:0] addresses[7] = '{ADDR_TRIANGLES, ADDR_RECORDS, ADDR_PARTIAL, ADDR_FULL, ADDR_UPDATES, ADDR_EVICTIONS,
+                                  ADDR_HITS};
     for (int n = 0; n < count; n++) begin
-      int pick = $urandom_range(7, 0);
+      int pick = $urandom_range(8, 0);
       logic [31:0] result;
       logic [31:0] bound;
-      if (pick == 6) begin
+      if (pick == 7) begin
         expect_reg(ADDR_ID | 16'($urandom_range(3, 0)), '1, ID_VALUE, "ID during traffic");
-      end else if (pick == 7) begin
+      end else if (pick == 8) begin
         expect_reg(ADDR_STATUS, 32'hfffffff0, 0, "STATUS upper bits");
       end else begin
         reg_read(addresses[pick], result);
@@ -949,7 +963,8 @@
           2: bound = model.partial_pixels;
           3: bound = model.full_pixels;
           4: bound = model.updates_applied;
-          default: bound = evictions_seen;
+          5: bound = evictions_seen;
+          default: bound = model.hits;
         endcase
         if (result < previous[pick] || result > bound)
           fail($sformatf("counter 0x%04h reads %0d, earlier %0d, bench count %0d", addresses[pick], result,
@@ -1088,6 +1103,7 @@
     expect_reg(ADDR_FULL, '1, 0, "FULL_PIXELS reset value");
     expect_reg(ADDR_UPDATES, '1, 0, "UPDATES reset value");
     expect_reg(ADDR_EVICTIONS, '1, 0, "EVICTIONS reset value");
+    expect_reg(ADDR_HITS, '1, 0, "HITS reset value");
     wait_status(32'hf, 32'h3, 40, "idle and initialized after reset");
 
     // byte offsets, read-only registers and unmapped addresses
@@ -1096,12 +1112,13 @@
     reg_write(ADDR_ID, 32'h0);
     expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
     for (int k = 0; k < 6; k++) begin
-      logic [15:0] unmapped[6] = '{16'h000C, 16'h0028, 16'h002C, 16'h0100, 16'h8000, 16'hFFFC};
+      logic [15:0] unmapped[6] = '{16'h000C, 16'h002C, 16'h0030, 16'h0100, 16'h8000, 16'hFFFC};
       reg_write(unmapped[k], 32'hffffffff);
       expect_reg(unmapped[k], '1, 32'h0, "unmapped address");
     end
     expect_reg(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes to unmapped addresses");
     expect_reg(ADDR_STATUS, 32'hffffffff, 32'h3, "STATUS after writes to unmapped addresses");
+    expect_reg(ADDR_HITS, '1, 0, "HITS after writes to unmapped addresses");
 
     // traffic, then counters against the model and writes to them ignored
     stream.random_triangles(60, 16, 10, 0);
@@ -1110,6 +1127,11 @@
     check_counters("after traffic");
     reg_write(ADDR_RECORDS, 32'h0);
     reg_write(ADDR_UPDATES, 32'h12345678);
+    if (model.hits == 0)
+      fail("register traffic gives no hit, so the write to HITS is not seen");
+    reg_write(ADDR_HITS, 32'h0);
+    check_counters("after a write of 0 to HITS");
+    reg_write(ADDR_HITS, 32'hffffffff);
     check_counters("after writes to counters");
 
     // control
@@ -1702,6 +1724,117 @@
     check_counters("directed");
   endtask
 
+  // hit counter cases
+
+  logic [31:0] updates_mark;
+  logic [31:0] hits_mark;
+  logic [31:0] model_updates_mark;
+  logic [31:0] model_hits_mark;
+  int evictions_mark;
+
+  task automatic mark_hits();
+    wait_status(32'h1, 32'h1, 20, "idle before a hit case");
+    reg_read(ADDR_UPDATES, updates_mark);
+    reg_read(ADDR_HITS, hits_mark);
+    model_updates_mark = model.updates_applied;
+    model_hits_mark = model.hits;
+    evictions_mark = evictions_seen;
+  endtask
+
+  // deltas since mark_hits, read at idle, against the case's own figures and the model
+  task automatic check_hits(string what, int updates, int hits, int evictions);
+    logic [31:0] updates_now;
+    logic [31:0] hits_now;
+    traffic_on = 1;
+    drain(20000, what);
+    wait_status(32'h1, 32'h1, 20, {what, ": idle"});
+    reg_read(ADDR_UPDATES, updates_now);
+    reg_read(ADDR_HITS, hits_now);
+    $display("hits: %s, %0d updates, %0d hits, %0d evictions", what, updates_now - updates_mark,
+             hits_now - hits_mark, evictions_seen - evictions_mark);
+    if (updates_now - updates_mark !== 32'(updates) || model.updates_applied - model_updates_mark !== 32'(updates))
+      fail($sformatf("%s: UPDATES steps by %0d, model %0d, expected %0d", what, updates_now - updates_mark,
+                     model.updates_applied - model_updates_mark, updates));
+    if (hits_now - hits_mark !== 32'(hits) || model.hits - model_hits_mark !== 32'(hits))
+      fail($sformatf("%s: HITS steps by %0d, model %0d, expected %0d", what, hits_now - hits_mark,
+                     model.hits - model_hits_mark, hits));
+    if (evictions_seen - evictions_mark != evictions)
+      fail($sformatf("%s: %0d evictions, expected %0d", what, evictions_seen - evictions_mark, evictions));
+  endtask
+
+  // one triangle whose records each hold one full pixel of the tiles given, back to back
+  function automatic void pixel_run(int xs[$], int ys[$]);
+    record_t list[$];
+    triangle_t t = stream.cover_triangle(0.3, 0.6, 0.45);
+    foreach (xs[n])
+      list.push_back(stream.pixel_record(xs[n], ys[n], (7 * n) % 64, 1));
+    list[list.size() - 1].last = 1;
+    void'(stream.add_custom(t, list));
+  endfunction
+
+  // A and C have tag 0, which the walks write into the entries that they clear, so only the valid
+  // bit makes their first updates miss. B shares A's entry with tag 1, and D shares C's.
+  task automatic run_hits();
+    int xs[$];
+    int ys[$];
+    mark_hits();
+    pixel_run('{60}, '{30});
+    check_hits("miss into an invalid entry", 1, 0, 0);
+
+    mark_hits();
+    pixel_run('{60}, '{30});
+    check_hits("hit from the read", 1, 1, 0);
+
+    mark_hits();
+    pixel_run('{124}, '{30});
+    check_hits("miss that evicts", 1, 0, 1);
+
+    // one tile from an invalid entry: a miss, then hits from the read and forwarded
+    mark_hits();
+    pixel_run('{20, 20, 20, 20, 20, 20, 20, 20}, '{10, 10, 10, 10, 10, 10, 10, 10});
+    check_hits("forwarded hits", 8, 7, 0);
+
+    // each update evicts the one before it, whose entry the read has not seen yet
+    mark_hits();
+    pixel_run('{84, 20, 84, 20, 84, 20, 84, 20}, '{10, 10, 10, 10, 10, 10, 10, 10});
+    check_hits("forwarded misses", 8, 0, 8);
+
+    // An update that meets an idle bank goes alone, and the updates queued behind it pair up, the
+    // second of each pair taking the forward path. After a lone first update these pairs give
+    // forwarded hits right after misses. Paired the other way, they give forwarded misses where the
+    // read would hit, with the same counts.
+    mark_hits();
+    pixel_run('{84, 20, 20, 84, 84, 20, 20, 84}, '{10, 10, 10, 10, 10, 10, 10, 10});
+    check_hits("forwarded hits after misses", 8, 3, 5);
+
+    // one entry in every bank, missed and then hit
+    mark_hits();
+    for (int pass = 0; pass < 2; pass++)
+      for (int bank = 0; bank < BANKS; bank++) begin
+        xs.push_back(40 + bank % 4);
+        ys.push_back(20 + bank / 4);
+      end
+    pixel_run(xs, ys);
+    check_hits("a hit in every bank", 16, 8, 0);
+
+    // A takes its entry back from B, the flush sends A, D and the eight bank entries, and A then
+    // misses and hits
+    mark_hits();
+    pixel_run('{60}, '{30});
+    stream.add_flush();
+    pixel_run('{60, 60}, '{30, 30});
+    check_hits("updates just after a flush", 3, 1, 11);
+
+    mark_hits();
+    traffic_on = 0;
+    pixel_run('{60, 60}, '{30, 30});
+    write_invalidate();
+    check_hits("updates just after an invalidate", 2, 1, 0);
+
+    final_flush("hits");
+    check_counters("hits");
+  endtask
+
   // clocks, reset and run selection
 
   initial begin : watchdog
@@ -1749,6 +1882,7 @@
       "resets": run_resets();
       "reset_writes": run_reset_writes();
       "directed": run_directed();
+      "hits": run_hits();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
