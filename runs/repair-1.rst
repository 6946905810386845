Hold repair and the setup skid's inputs
=======================================

Release 1.0's top signed off with 1.6 ps of setup at SS, on the input
``rast_setup_packet[185]`` into a setup-skid entry, and its routed repair put
1,142 hold buffers around three ends and routed 20,310 nets again in 17
rounds (13.6 minutes). These runs laid out release 1.0's RTL again at eight
threads (the baseline reproduced every stage figure of run ``release-1.0``
and read +1.57 and +5.02 ps in the sign-off command's ``slack`` group), and
changed the repairs one cause at a time.

Causes
------

- The hold repairs padded ends that already met their margin. At the routed
  repair, three ends under its 3 ps margin, all of them meeting the
  constraints' 8 ps of uncertainty, drew the 1,142 buffers, and setup fell
  from -0.7 to -12.8 ps before later rounds won it back. On global routes,
  444 ends under the 8 ps margin drew 7,617 buffers. The margins stacked on
  the uncertainty that the constraints already hold.
- The flow added 20 ps of hold uncertainty at the tiles' clock pins, from run
  ``top-route-1``, where flat timing read hold at the tile inputs 14 ps worse
  than the tile's views. On release 1.0's layout flat hold through any tile
  pin is +32.2 ps at FF, where the top's view of the same pins reads
  +13.5 ps, so the views are no longer optimistic, and the extra uncertainty
  only drove buffers onto the tiles' scan inputs.
- Loading both corners in one session gave the same FF figures as an FF-only
  session, so no slow latency leaked into hold. The inputs' minimum delays
  stay at 0, the specification's limit; their hold need before repair is real
  (-54 to -72 ps at SS, -36 to -49 ps at FF) from the derates on about 600 ps
  of clock latency.

Changes
-------

The top's clock-tree and global-route repairs now repair hold to the
constraints' uncertainty (margin 0), the clock-tree stage gives delay only to
ends that miss, the 20 ps at the tiles' clock pins is gone, and the routed
repair gives delay only to ends that miss its 3 ps margin. The 3 ps stays,
because the router's extraction reads hold 0.5 to 2.9 ps better than the
sign-off extraction, and a trial at 1 ps missed hold by 1.8 ps at sign-off.
The global-route repair keeps its padding: without it (trial 3) the routed
repair undid slew repairs and the sign-off's electrical group failed on ten
pins. The second ``repair_timing -setup`` of each stage is gone, since it
changed nothing in any of the four stages that had it (after the top's tree it
left the database byte for byte as it was).

.. list-table::
   :header-rows: 1

   * - figure, release 1.0's RTL
     - before
     - after
   * - sign-off setup at SS, top
     - +1.6 ps
     - +18.5 ps
   * - sign-off hold at FF, top
     - +5.0 ps
     - +1.7 ps
   * - sign-off electrical group
     - pass
     - pass
   * - hold buffers after the tree, on global routes, at the routed repair
     - 11,801, 7,977, 1,142
     - 8,737, 9,967, 3
   * - routed repair
     - 819 s, 17 rounds, 20,310 nets routed again
     - 50 s, 2 rounds, 3,556 nets
   * - ``rast_setup_packet[185]`` into entry 0, setup at SS, hold at FF
     - +1.6 ps, +59.1 ps
     - +85.3 ps, +26.9 ps
   * - worst of the 1,024 skid data pins, setup, hold
     - +1.6 ps, +6.3 ps
     - +43.3 ps, +9.0 ps

The tile's layout is unchanged by these changes: its final DEF, LEF and
Liberty are byte for byte those of release 1.0.

Own checks
----------

Flat timing had printed "1674 driver(s) without parasitics" in every session.
None of them has a load: 1,642 unused carry and sum outputs of full adders
(203 in each tile copy and 18 in the top) and 32 SRAM read bits
(``rd_out[60..63]`` of the eight banks) that no logic reads. An output with no
load and no wire changes no path, so the report now names them by cell and
pin and fails if an unannotated driver has a load.

The skew check now holds the spread over every register of both levels, SRAM
clock pins included, to the 120 ps across the hierarchy: 73.1 ps at SS on
release 1.0's layout, where the README gave 72.1 ps, the spread inside
``dbg_top``.

The own bank-loop check had read the skid's input path at -1.5 ps in the
top's view, where the sign-off command read +1.6 ps. 1.7 ps came from the
router's parasitics, which give short nets 10 to 40% more capacitance than
the sign-off extraction, and 1.4 ps from the reference register of the port
budgets, whose mean clock arrival included the tile and SRAM clock pins in a
session without the layout database. The top's view now runs on the routed
DEF with the kit's extraction rules and reads +1.6 ps on release 1.0's layout,
as sign-off does. The flat reading keeps the router's parasitics and says so.

Each changed check was seen to fail once: a tile SPEF with one loaded net
removed, a top DEF with one net's routing removed, a bank pattern that matches
nothing, one register given twelve extra clock buffers (318.3 ps of skew), and
a skew limit of 60 ps on release 1.0's layout.

Not run
-------

On these layouts only the sign-off command's ``slack`` and ``electrical``
groups were run. The whole sign-off of the changed flow is in run
``record-1.1``, on release 1.1's RTL.
