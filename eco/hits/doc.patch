diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-25 03:25:38.545106901 +0000
+++ b/doc/specification.rst	2026-12-25 03:25:38.708732653 +0000
@@ -646,6 +646,62 @@
 under the write pointer while the update ahead pushes its victim), and each
 counterexample of the first five is a directed bench case.
 
+Hit counter
+-----------
+
+Release 1.2 adds one register to the register map of release 1.1, which the
+interface document gives in full with the rules for reading it beside
+``UPDATES``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - address
+     - name
+     - access
+     - reset
+     - content
+   * - 0x0028
+     - ``HITS``
+     - RO
+     - 0
+     - bank updates that merged into a valid entry of the same tag, 32 bits,
+       wrapping
+
+An update hits when the entry that the merge stage takes is valid and has
+the update's tag, whether it was read from the SRAM or forwarded from the
+update ahead. The update then merges into it. Every other update misses: it
+writes a new entry into an invalid one, or evicts the old entry. Entries of a
+flush, invalidate or initialization walk are not updates and never hit.
+
+Each bank registers the merge stage's hit decision (``hit``) into the write
+stage as ``write_hit``, beside ``write_kind`` on the write stage's gated
+clock, and registers ``ev_hit`` (``write_valid & write_hit``) beside
+``ev_update``. The register file registers the eight hit events
+(``hit_event``), sums them into a 4-bit ``hit_count`` and adds that to a
+32-bit counter (``g_counter[6]``) behind a clock gate of its own. These
+stages match those of ``UPDATES`` one for one, so both counters step in the
+same cycle for the same update. The read mux returns the counter at word 10 (0x0028), which
+read 0 in release 1.1. The change adds 60 flops, two in each bank and 44 in
+the register file, and one clock gate.
+
+The counter is added as a functional ECO on the routed top of release 1.1,
+with the tile, the outline, the ports and every placed cell of that top kept
+in place.
+No existing register holds the hit decision, because the victim flag is 0
+both for a hit and for a miss into an invalid entry. The decision is
+therefore tapped from the merge-and-forward loop's own nets, at the net with
+the least load, and the loop's slack may fall at most 3 ps below release
+1.1's (+19.1 ps in the top's view, +18.3 ps flat). The eight hit events
+follow the route of the eight update events from the banks to the register
+file, which stands in the channel between tiles 0 and 1, and their repeaters
+stand beside those of the update events. The counter's clock gate hangs one
+level above the leaves of the clock tree and drives the counter's flops
+through a clock buffer, placed so that their clock arrives within the tree's
+spread. The other new flops join the leaf nets of their neighbours. Every new
+flop is a scan flop, stitched into the top's chains, each of which stays
+within 1,500 flops.
+
 Latency
 -------
 
