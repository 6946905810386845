First clock tree and route of the tile
======================================

The tile of run ``place-2`` was taken through its clock tree and routing with
``make tile-cts tile-route`` (four threads), outside CI. Slacks are at SS with
5% derates and the specification's uncertainty; the clock is propagated from
the tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - other
   * - 3_place (ideal clock)
     - -8.6
     - -86.3
     - -5.9
     -
   * - 4_cts
     - -32.7
     - -12,438
     - +3.1
     - 919 hold buffers, 66.6% utilization
   * - 5_1_groute
     - -38.6
     - -18,463
     - +1.7
     - overflow on 5 gcell edges; 37.3% of tracks used (M4 47%)
   * - 5_2_groute_repair
     - -21.4
     - -6,434
     - +2.8
     - 67.4% utilization
   * - 5_route, extracted
     - -17.6
     - -1,565
     - +9.2
     - 0 router DRC violations, 331,338 um of wire

The tree has 507 buffers, 7 to 10 deep, with a register latency of 265 to
284 ps and 19 ps of skew by the tree builder's count. Three causes share the
setup miss. The 5% derates on about 265 ps of tree cost 25 to 30 ps against
the ideal-clock placement; the crossing evaluators' paths to
``candidate_high`` are about 22 gates deep; and ``core_rst`` reaches the
clock-gate enables with its whole port budget counted from the mean register
arrival, while the gates are clocked about 190 ps earlier.

Next fixes: register ``core_rst`` inside the tile before the clock-gate
enables, split the crossing evaluators' candidate paths, and repair hold with
the fast corner loaded (a separate timing run of the routed tile at FF read
-6.6 ps on 152 endpoints, mostly scan inputs and the input registers). A
setting that prices area less (``-area_per_period 20``) reached -14.7 ps and
-504 ps TNS after routing at 70.3% utilization in a scratch run and was not
adopted yet.

Not run: fill, the sign-off command, equivalence of the routed netlist, and
views from the routed tile.
