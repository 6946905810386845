Release 1.2
===========

The release run is recorded below.

Tile power from release 1.0 to 1.1
----------------------------------

At SS, on its bench's power run, the tile draws 9.83 mW in release 1.1 against 8.28 mW
in release 1.0, 19% more, although its outline is 28% smaller and it holds
30% fewer placed cells. The top's figure rose from 140.6 to 150.6 mW because
it counts eight tiles, 12.4 mW more, while the top's own logic fell from
16.7 to 14.2 mW.

The breakdown of release 1.1 is taken from the tile's power report in run
``signoff-1.1-3``, whose tile figures equal those of run ``release-1.1-2``.
Of release 1.0 only the total survives: run ``closure-1`` recorded
``power_mw`` 8.27973 and no split, and no sign-off folder of release 1.0 is
left on the build machine. An older sign-off folder there turned out to be
run ``release-1.1`` (commit ``11fd3d5``), with tile figures identical to
``signoff-1.1-3``. The clock, register, combinational and leakage shares of
release 1.0 and its mix of threshold voltages are therefore not known, and
the explanation below rests on release 1.1's breakdown, the cell counts of
both releases and the RTL activity of both under the same bench run. The
activity run's line and the power figures of the tile's report:

::

    test random: 1900 records, 1756 results (1332 partial), 250 releases, 1900 credits, 8594 cycles
    power_mw 9.8346  internal 5.7944  switching 3.5746  leakage 0.4656
    clock 1.4936  sequential 2.8691  combinational 5.4719  workload_ns 6360.3  energy_nj 62.551

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power at SS, tile bench's random run
     - 8.28 mW
     - 9.83 mW
   * - clock network (clock buffers and clock gates)
     - not kept
     - 1.49 mW (15%): 398 buffers, all LVT, 1.42 mW; 63 clock gates
       0.08 mW
   * - registers
     - not kept (11,155 registers)
     - 2.87 mW (29%) for 7,230 registers: 2,103 LVT at 1.46 mW and 5,127
       RVT at 1.41 mW
   * - combinational logic
     - not kept
     - 5.47 mW (56%): 40,881 logic cells at 5.08 mW, 2,323 RVT hold buffers
       at 0.39 mW
   * - leakage, inside the groups above
     - not kept
     - 0.47 mW (5%), 0.43 mW of it in LVT cells
   * - placed cells (without taps, decaps and fill)
     - 73,155, split by threshold not kept, no SLVT
     - 50,895: 32,233 LVT (63%), 18,662 RVT, no SLVT
   * - placed cell area, signal wire
     - 10,946.6 um², 367,187 um
     - 7,487.3 um², 233,782 um

The per-cell figures come from the report's list of instances. The release
1.0 cell count is that of its views' read-back (75,622 instances, 2,467 of
them taps, decaps and fill, run ``release-1.0``).

Activity
^^^^^^^^

The tile's power is computed with the activity of the tile bench's first
run, ``test=random``, because no run of that bench is named for the workload
and the tile's configuration names none. The tile bench and its seed are
unchanged since release 1.0, so both releases see the same traffic. In the
simulator the run deals the same 1,988 records and returns the same 1,851
results on both releases' RTL, in 8,756 cycles on release 1.0 and 8,697 on
release 1.1 (the sign-off's own simulator draws other random numbers, hence
its 1,900 records). The window is within 1%, so the rise is in energy per
cycle and not in the bench. The top, in turn, takes the tile at this run's
power and not at the tile's share of the top's workload (integration notes,
Power and drop).

The same run, dumped in the simulator, shows where the activity went. The
counts are bit changes of every named RTL signal under the tile, so they
stand for activity and not for gates. Signals held in unpacked arrays are
not in the dump.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - corner evaluation and edge products
     - 0.42 million
     - 1.98 million (0.64 and 1.34)
   * - crossing evaluators
     - 1.06 million
     - 1.48 million
   * - crossing operands
     - 0.09 million
     - 0.46 million
   * - sequencer
     - 0.10 million
     - 0.24 million
   * - vertex unit
     - 0.16 million
     - 0.10 million
   * - reduction
     - 0.36 million
     - 0.34 million
   * - queue, packet store, pin clock gates
     - 0.13 million
     - 0.13 million
   * - the tile's own signals
     - 1.91 million
     - 1.96 million
   * - all, per cycle
     - 4.24 million, 484 a cycle
     - 6.69 million, 769 a cycle

Cause
^^^^^

Release 1.1 recovered area by sharing arithmetic over the cycles in which a
partial pixel is held. One pair of edge products takes the three edges one a
cycle, the plane products compute the vertex depths in the cycles after a
partial pixel's first, and each operand copy is loaded once per partial
pixel. The work per pixel is the same, but a shared multiplier sees unrelated
operands from one cycle to the next (edge 0, then 1, then 2, or a corner
depth and then a vertex depth), so much of its array switches each cycle.
Each dedicated unit of release 1.0 kept one kind of operand, which changes
less from one pixel to the next. The corner and edge products alone switch
4.7 times as many bits as release 1.0's corner unit, and the tile as a whole
59% more per cycle. Combinational logic is 56% of release 1.1's power, and
that is where this activity lands. The dump supports this cause but does not
measure it at gate level.

The clock network and the registers take 4.36 mW together. Release 1.1 has
35% fewer registers, so these groups are where fewer cells save most, but
without release 1.0's split the saving cannot be shown.

Leakage is 0.47 mW. LVT cells are 63% of the cells but hold 92% of the
leakage and 74% of the power (0.23 uW a cell against 0.14 uW for an RVT
cell). Release 1.0's mix was not recorded, so the change in the mix cannot
be given. Even if release 1.0 had leaked nothing, leakage accounts for at
most 0.47 mW of the 1.55 mW rise.

Not checked
^^^^^^^^^^^

* Release 1.0's breakdown and threshold mix: its layout was not rebuilt, and
  no power report of it is left.
* The activity figures are RTL signal changes in the simulator, not
  gate-level activity, and leave out unpacked arrays and glitches.
* No change was made for power. The specification sets no power limit.
