diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -646,6 +646,72 @@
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
+therefore built from the merge-and-forward loop's own nets. In each bank the
+ECO takes one net of the tag compare, the read hit itself or the read hit
+already combined with the forward select, whichever needs the fewest new
+cells, and adds one gate input to it. The forward select and the forwarded
+hit are read at their registers. The loop's slack may fall at most 3 ps below
+release 1.1's (+19.1 ps in the top's view, +18.3 ps flat).
+
+The hit events take the update events' route: each bank's ``ev_hit`` stands
+beside its ``ev_update`` and each ``hit_event`` beside its ``update_event``
+in the center, the hit count beside the update count in the channel between
+tiles 2 and 3, and the counter beside ``UPDATES`` in the channels between
+tiles 0 and 1 and between tiles 1 and 2, where the register file stands. The
+repeaters that the ECO's repair adds stand in the same channels. The decode
+of word 10 stands by the address register at the pins. The counter's clock gate hangs one level
+above the leaves of the clock tree, on the net that drives the leaf buffer of
+nearby registers, and drives the counter's flops through one clock buffer.
+Of the nets above the leaves within 40 um of the counter, the one that clocks
+its flops nearest the ``UPDATES`` counter's flops is taken, so that their
+clock arrives within the tree's spread. The other new flops join the leaf
+nets of their neighbours. Every new flop is a scan flop, inserted in its
+neighbour's chain, and every chain stays within 1,500 flops.
+
 Latency
 -------
 
