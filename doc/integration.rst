Integration notes
=================

Judithel-DBG is placed as one hard macro per raster engine, in a strip between
the coarse rasterizer to the north and the depth unit to the south. Its ports
and registers are given in the interface document; this page lists what the
chip needs around it.

Outline and pins
----------------

The macro is 950.40 x 190.08 um (run ``place-2``), long edges north and south.
The outline is re-derived from the tile at every layout and is not frozen yet.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``rast_*``
     - north, middle third
   * - ``clk``, ``rst_n``
     - north, center
   * - ``depth_*``
     - south, middle third
   * - ``scan_*``, ``test_mode``
     - south, outside the middle third
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - west

Signals route on M1 to M7 inside the macro. Supply pins are on the M8 and M9
mesh; the chip's grid joins it from above.

Clocks and resets
-----------------

``clk`` runs at 740.7 ps and ``clk_reg`` at 10 ns; the two are asynchronous
and the macro synchronizes every crossing itself. Both resets are active low
and are sampled by synchronizers, so each clock must run while its reset is
held. Each reset must stay low for at least 16 ``clk`` cycles and 4
``clk_reg`` cycles. After ``rst_n`` rises the banks spend 256 cycles
invalidating the cache, and the setup and coverage ports stay not ready until
then; the register port answers during that time.

Timing budgets
--------------

The macro's constraints assume, against the mean clock arrival at its
registers: 330 ps of outside delay on every rasterizer port in both
directions, 300 ps on every depth-unit port, and 4 ns on the register port
against ``clk_reg``. Every output comes from a register. ``depth_ready`` is
the one input that is not registered at the pin: it drives the load of the
output register and the pop of the eviction queue inside its 300 ps budget.

Test
----

In shift mode both clocks run at 200 MHz, ``scan_en`` is 1 and ``test_mode``
is held at 1, which bypasses the reset synchronizers. There are 80 chains:
tile ``t`` chain ``c`` on ``scan_in[8 t + c]``, then fifteen top chains on
``clk`` and one on ``clk_reg`` (64 to 79), each at most 1,500 flops. The
scan flops (SDFH) have only an inverting output, so a chain may invert the
data it shifts; the shift simulation of every chain is still to be written.

Hand-off views
--------------

The GDS, the tile abstract, the Liberty views, the netlists with scan and the
parasitics are not built yet: the layout stops after placement. The
constraints by mode are in ``constraints/`` (``dbg_top.func.sdc``,
``dbg_top.shift.sdc``, and the tile's pair). Figures that rest on the SRAMs'
typical-only Liberty are estimates.
