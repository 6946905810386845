diff -ru a/model/dbg_model_selftest.sv b/model/dbg_model_selftest.sv
--- a/model/dbg_model_selftest.sv	2026-12-25 03:18:57.420829161 +0000
+++ b/model/dbg_model_selftest.sv	2026-12-25 03:19:01.012510430 +0000
@@ -203,9 +203,10 @@
 
     check(model.counter(16'h0010) == 3 && model.counter(16'h0014) == 8 && model.counter(16'h0018) == 1 &&
           model.counter(16'h001C) == 4 && model.counter(16'h0020) == 5 && model.counter(16'h0024) == 3 &&
-          model.counter(16'h0013) == 3 && model.counter(16'h0028) == 0,
-          $sformatf("counters %0d %0d %0d %0d %0d %0d", model.triangles, model.records, model.partial_pixels,
-                    model.full_pixels, model.updates_applied, model.evictions_made));
+          model.counter(16'h0013) == 3 && model.counter(16'h0028) == 1 && model.counter(16'h002C) == 0 &&
+          model.misses == 4,
+          $sformatf("counters %0d %0d %0d %0d %0d %0d %0d %0d", model.triangles, model.records, model.partial_pixels,
+                    model.full_pixels, model.updates_applied, model.evictions_made, model.hits, model.misses));
   endtask
 
   // random triangles against exact evaluation
diff -ru a/model/dbg_top_model_pkg.sv b/model/dbg_top_model_pkg.sv
--- a/model/dbg_top_model_pkg.sv	2026-12-25 03:18:57.414371544 +0000
+++ b/model/dbg_top_model_pkg.sv	2026-12-25 03:19:01.012230746 +0000
@@ -98,6 +98,10 @@
     logic [31:0] full_pixels;
     logic [31:0] updates_applied;
     logic [31:0] evictions_made;
+    logic [31:0] hits;
+
+    // updates that did not merge, counted apart from the hits
+    logic [31:0] misses;
 
     int unsigned closed_triangles;
     int unsigned flushes;
@@ -127,6 +131,8 @@
       full_pixels = '0;
       updates_applied = '0;
       evictions_made = '0;
+      hits = '0;
+      misses = '0;
       closed_triangles = 0;
       flushes = 0;
       invalidates = 0;
@@ -222,10 +228,14 @@
       dbg_range_t range;
       range.zmin = bounds.zmin;
       range.zmax = bounds.zmax;
-      if (entry_valid(entry) && entry_tag(entry) == tag)
+      if (entry_valid(entry) && entry_tag(entry) == tag) begin
         range = merge_range(range, entry_range(entry));
-      else if (entry_valid(entry))
-        evict(bank, index);
+        hits++;
+      end else begin
+        if (entry_valid(entry))
+          evict(bank, index);
+        misses++;
+      end
       entries[bank][index] = make_entry(tag, range);
       updates_applied++;
     endfunction
@@ -358,6 +368,7 @@
         16'h001C: return full_pixels;
         16'h0020: return updates_applied;
         16'h0024: return evictions_made;
+        16'h0028: return hits;
         default: return '0;
       endcase
     endfunction
