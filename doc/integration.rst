Integration notes
=================

Judithel-DBG is placed as one hard macro, ``dbg_top``, per raster engine, in
a strip between the coarse rasterizer to the north and the depth unit to the
south. The macro contains eight placed copies of the hardened tile
``dbg_tile`` and ten SRAMs. Its ports and registers are given in the
interface document. Release 1.3 is the tile of release 1.1 with a top laid
out again from its sources (run ``top-route-3``), on the floorplan, pins
and port budgets of release 1.1. Each figure below names its run. Earlier
releases' figures are in their own commits and run records.

Outline and pins
----------------

The macro is 861.30 x 172.26 um, long edges north and south, with its
origin at the south-west corner. Signal pins are on M5 on the north and south
edges and on M4 on the west edge. Positions are the pin centers along the
edge, in um from the west end of the north and south edges and from the south
end of the west edge (run ``top-route-3``). ``clk`` and ``rst_n`` are fixed
by the floorplan. The pin placer puts the others inside the regions of their
groups (``rast_*`` in the middle third of the north edge, ``depth_*`` in
that of the south edge, the register port on the west edge, the scan pins on
the south edge outside its middle third), so a new layout can move them
inside those regions.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``rast_cov_*``
     - north
     - M5
     - 338.9 to 381.1
   * - ``rast_setup_valid``, ``rast_setup_ready``
     - north
     - M5
     - 383.7, 384.0
   * - ``rast_setup_packet``
     - north
     - M5
     - 287.1 to 574.2
   * - ``clk``, ``rst_n``
     - north
     - M5
     - 430.7, 432.7
   * - ``depth_*``
     - south
     - M5
     - 403.3 to 506.7
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 5.0 to 785.8, outside 287.1 to 574.2
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - 586.0, 125.1
   * - ``reg_req``, ``reg_ack``, ``reg_we``, ``clk_reg``, ``rst_reg_n``,
       ``reg_addr[15:2]``, ``reg_wdata[9:0]``, ``reg_wdata[31:26]``,
       ``reg_rdata``
     - west
     - M4
     - 0.8 to 15.4
   * - ``reg_addr[1:0]``, ``reg_wdata[25:10]``
     - west
     - M4
     - 167.9 to 171.5

The middle third of the north and south edges runs from 287.1 to 574.2 um.
Inside the macro, signals route on M1 to M7 and the supply mesh takes M8 and
M9. The abstract blocks M1 to M9 over the whole outline, so the chip routes
no signal over the macro.

Supplies and power grid
-----------------------

The supply pins ``VDD`` and ``VSS`` are the macro's M8 and M9 mesh. Each net
has 57 vertical M9 straps, 1.6 um wide at a 15 um pitch, from 4.31 to
167.95 um, and 11 horizontal M8 straps, 1.6 um wide at a 15 um pitch, across
the width of the macro. The ``VDD`` straps are centered at x = 8.654 + 15 k um
on M9 and y = 12.92 + 15 k um on M8, and the ``VSS`` straps 2.6 um west and
south of them (run ``top-route-3``). Below the mesh, M7 straps every
10.8 um and M6 straps every 5.4 um reach the M5 straps of the tiles and of
the center and the M4 pins of the SRAMs.

The chip's grid must join every M9 strap of both nets from above (M9 to the
chip's next layer), along its length. The drop figures below assume that the
supply is fed over the whole of the M9 pins, so a chip that joins fewer
straps, or joins them only at their ends, adds its own drop to them.

Power and drop
--------------

The sign-off power of the top on the bench's workload at SS (0.63 V, 100 C),
at the 740.7 ps clock, is 151.0 mW (run ``signoff-1.3``). Of this, 136.4 mW
is counted as macro power. The top's sign-off configuration gives a power
figure only for the two SRAM types, so each tile counts at the 9.835 mW of
the tile's own sign-off run, which has the activity of the tile's bench
(its random run), not the tile's share of the top's workload. Each SRAM counts
at the power of its view (3.77 mW) plus the 2 mW that the top's limits add
to each SRAM macro. The
static drop at that power is 1.41% on ``VDD`` (8.91 mV, at ``u_tile3``) and
1.44% on ``VSS`` (9.06 mV, at ``u_tile2``), against the top's 2% share of
the specification's 3% (run ``signoff-1.3``). The tile's own drop is 0.20%
on ``VDD`` and 0.21% on ``VSS``, within its 1% share (run ``signoff-1.3``).
The chip's grid and bumps add to these figures. The power, and the drop at
the SRAMs, rest on the SRAMs' views and are estimates.

Clocks
------

``clk`` runs at 740.7 ps and ``clk_reg`` at 10 ns. The two are asynchronous,
and the macro synchronizes every crossing itself. ``clk_reg`` can stop
between register accesses, once ``reg_ack`` has fallen, and the core goes on
working. Each clock has its own tree
inside the macro, from its pin. The chip must balance its registers that talk
to the macro against the insertion delays below, which are the clock's early
and late arrival, with the 5% derates, at the register that the port budgets
are measured from, the one nearest the mean arrival (run ``top-route-3``).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay at SS, early to late (ps)
     - insertion delay at FF, early to late (ps)
   * - ``clk``
     - 420.6 to 490.8
     - 263.4 to 305.4
   * - ``clk_reg``
     - 158.8 to 182.4
     - 93.8 to 109.5

The skew over every register of both levels is 56.7 ps at SS and 36.2 ps at
FF, against the specification's 120 ps: the spread over the 70,124 registers
and SRAM clock pins on ``clk``, from a tile's flop (425.4 ps at SS, 265.9 ps
at FF) to bank 5's SRAM (482.0 ps and 302.2 ps). The sign-off command reads
the port registers of the top within 15.5 ps of their mean at SS,
against 37.0 ps (run ``signoff-1.3``). The tiles' registers are clocked
slightly earlier than the center's, so the mean over both levels lies about
5 ps before the top's own mean at FF; the table above and the port budgets
use the top's, as the sign-off command does, and the macro meets hold at its
inputs against either (flat timing of both levels, run ``top-route-3``).

Resets
------

``rst_n`` and ``rst_reg_n`` are active low and asynchronous to the chip's
logic. Each passes a two-flop synchronizer, so each clock must run while its
reset is held. Each reset must stay low for at least 4 ``clk_reg`` cycles and
16 ``clk`` cycles. Either reset can be asserted alone or both together.
After ``rst_n`` rises, the banks invalidate their 256 entries, and the
setup and coverage ports take nothing until ``STATUS.initialized`` reads 1.
Both readies rise on the 264th ``clk`` edge after ``rst_n`` rises, or the
265th when the reset synchronizer resolves late (run ``doc-figures-1``).
The register port answers during that time. What a reset of one domain alone
does to an access in flight is given in the interface document.

Port timing
-----------

Every output comes from a register, and every input is registered at the
pin except ``depth_ready``, which drives the load of the output register and
the pop of the eviction queue inside its budget. The budgets below are those
of the macro's constraints, counted from the mean clock arrival at its
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max (ps)
     - outside delay, min (ps)
   * - ``rast_*`` inputs and outputs
     - ``clk``
     - 330
     - 0
   * - ``depth_*`` inputs and outputs
     - ``clk``
     - 300
     - 0
   * - ``reg_*`` inputs and outputs
     - ``clk_reg``
     - 4,000
     - 0
   * - ``scan_*`` in the functional mode
     - ``clk`` (chain 79 ``clk_reg``)
     - 50
     - 0
   * - ``scan_*`` and ``scan_en`` in shift
     - ``clk`` (chain 79 ``clk_reg``)
     - 1,500
     - 0

The hand-off constraints give the same budgets against the clock at the
macro's pin. A -max delay has the late insertion delay at SS added (inputs)
or taken off (outputs), and a -min delay the early one at FF, so a
``rast_*`` input reads 820.8 ps max and 263.4 ps min, and a ``rast_*``
output -160.8 ps max and -263.4 ps min (run ``top-route-3``). Setup at SS and
hold at FF then come out as in sign-off, which checks them at those corners.
Hold read at SS and setup read at FF are off by the difference between the
corners' insertion delays (157.2 ps early and 185.4 ps late on ``clk``,
65.0 ps and 72.9 ps on ``clk_reg``, run ``top-route-3``), so a chip that
times the macro's ports there must shift the budgets by that difference.

The register port is a four-phase handshake, so its timing is mostly the
host's. The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` from before
``reg_req`` rises until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The 4 ns budgets cover the host's flops and wires on
``clk_reg``. The resets carry a bound of one core period to the first stage
of their synchronizers (740.7 ps in the functional mode, 5 ns in shift), and
no hold check.

Test
----

Scan is full, and every chain holds flops of one clock. In shift both clocks
run at 200 MHz from one source, ``scan_en`` is 1 and ``test_mode`` is held at
1, which bypasses the reset synchronizers. In functional operation and in
capture, ``scan_en`` and ``test_mode`` are 0. There are 80 chains: tile ``t``
chain ``c`` on ``scan_in[8 t + c]`` and ``scan_out[8 t + c]`` (0 to 63),
then fifteen top chains on ``clk`` (64 to 78) and one on ``clk_reg`` (79).
The longest chain holds 904 flops in a tile and 819 at the top (run
``top-route-3``), against the specification's 1,500.
Each link runs from a scan flop's inverting output to the next flop's scan
input, so a chain of odd length returns its input inverted. ``make
scan-sim`` shifts a pattern through every chain of the routed netlists and
prints each chain's length and parity.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views`` (the
make variable ``VIEWS``). Each view is written from the final layout of its
level by the flow's scripts, so that a rebuild gives them again. The top's
views are written from the top of release 1.3.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - rests on
   * - ``dbg_top.gds``
     - the macro's layout, with the tile's GDS merged
     - the kit's cell GDS, with the SRAMs as references without layout
   * - ``dbg_top.lef``
     - the abstract: outline, pins, and M1 to M9 blocked over the outline
     - the routed top
   * - ``dbg_top_SS.lib``, ``_TT``, ``_FF``
     - timing models at SS, TT and FF, one session a corner, from the
       functional constraints without driving cells, with ``scan_en`` free
     - the routed top and its parasitics, the tile's model of the same
       corner, and the SRAMs' typical view at every corner
   * - ``dbg_top.v``
     - the routed netlist, with scan, taps and fill
     - the kit's cells, the SRAMs and ``dbg_tile``
   * - ``dbg_top.spef``
     - the routed top's parasitics, without the tiles' own, which are in
       ``dbg_tile.spef``
     - the kit's extraction rules
   * - ``dbg_top.func.sdc``, ``dbg_top.shift.sdc``
     - the constraints by mode, written by the timing tool with the port
       budgets as numbers against the clock at the pin
     - the insertion delays of the clock table
   * - ``dbg_tile.*``
     - the same views of the tile
     - the routed tile

The hand-off constraints are in ps and fF, the units of the kit's timing
views. They keep no comments, so the reason for each exception (the resets'
bound and the crossings between ``clk`` and ``clk_reg``) stands beside it in
the macro's own constraints, ``constraints/dbg_top.func.sdc`` and
``constraints/dbg_top.shift.sdc``. The tile's constraints assume ``clk``
insertion delays of 252.1 ps (late at SS) and 127.5 ps (early at FF) (run
``release-1.1-2``). The timing models of both levels contain the clock
insertion delay in their arcs, and have no arc at ``test_mode``, which the
functional mode holds at 0, or at an input that no cell reads
(``reg_addr[1:0]``, every ``reg_wdata`` bit above bit 2 and the reserved
bits ``rast_setup_packet[511:368]``, 175 inputs in all, run
``release-1.3``).

``make check-views`` reads the views back in the tools that take them, one
line a check, and fails on any miss, missing file or message that it does
not expect. The abstract must match the outline of the routed DEF and carry
the netlist's ports as pins, besides ``VDD`` and ``VSS``. Each timing model
must carry the same pins as the netlist and the abstract, every pin timed
against its own clock. Every instance of the netlist must link to a timing
view, except taps, decaps and fill, which have none in the kit. The
parasitics must annotate every net that has a load. The constraints must
stand alone, state their insertion delays, and read on the netlist with no
warning. The GDS is not read back, since the sign-off command's DRC and LVS
judge it. ``make views-test`` feeds the check one broken view of each kind,
each of which must fail.

The SRAMs are ``fakeram7_64x256`` (the two setup SRAMs,
``u_dispatch.u_setup.u_low.u_ram`` and ``u_dispatch.u_setup.u_high.u_ram``)
and ``fakeram_256x64`` (the eight bank SRAMs, ``u_bank0.u_sram.u_ram`` to
``u_bank7.u_sram.u_ram``). The kit has only their abstracts and typical
timing views, so the GDS holds references to these two cells without their
layout, and the chip must supply both cells. Timing through the SRAMs, their
power and the drop at them are estimates, because their typical view is used
at every corner with a 10% derate.
