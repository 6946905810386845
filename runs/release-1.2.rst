Release 1.2
===========

Release 1.2 is commit ``274c78e``: the tile of release 1.1 and release 1.1's
routed top with one register added, ``HITS`` at 0x0028, as a functional ECO
(run record ``eco-hits-1``). The sources of release 1.1 (``rtl/``, ``tb/``,
``model/``, the constraints and the base flow scripts) are unchanged, so make
rebuilds release 1.1's top, and the change is a set of patches in
``eco/hits/`` that make applies to a copy under ``build/``. The release run
held the tile and the ECO top to the release bars::

    SIGNOFF PASS dbg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbg_top_hits: 32 passed; not applicable: antenna, rebuilt

.. image:: pictures/dbg_top_hits_route.png
   :width: 100%

The ECO top of this release, with the 348 cells that the ECO added in red:
the bank side of the hit decision and the hit events in the center, the hit
count in the channel between tiles 2 and 3, the counter and the read port in
the channels between tiles 0 and 2, and the decode of word 10 by the address
register at the west pins.

How it was run
--------------

* ``make -k -j 2 THREADS=8 signoff`` on a fresh clone of ``91865d9``, with an
  empty build folder and an empty ``HOME``, built the tile, the base top and
  the ECO top, and signed off all three with ``--record`` (run
  ``signoff-1.2``, 04:05 to 06:24). Its ``runs/signoff.csv`` was committed
  as ``274c78e``, which changes only run records.
* A checkout of ``274c78e`` beside the locked files, in the same build
  folder, ran ``make -k -j 2 THREADS=8 release`` from 06:35 to 08:00 (run
  ``release-1.2``, 84 minutes). No stage was built again. It ran ``signoff
  run --release`` at the tile and then at the ECO top, the own checks on the
  ECO top, equivalence at the tile, the base top and the ECO top, the scan
  shift and the unknown-state reset, then ``make views``, ``make check-views``
  and ``make views-test``; make's exit status was 0.

Each run held every recorded figure to the record (``record``: 17 of 17 at
the tile, 19 of 19 at the ECO top), the lock check passed at both (0 of 9
locked files changed), and the figures below equal those of run
``signoff-1.2``. Under the release bars the mutants and coverage count the
configured bench only, which at the ECO top is the patched bench.
``signoff/pending`` is empty.

Hand-off views
--------------

The top's views were written from the ECO top and read back:

::

    ok   dbg_top netlist: 103384 instances linked, 16858 of them taps, decaps and fill
    ok   dbg_top lef: 861.300 x 172.260 um as the outline, 989 pins as the netlist's ports, VDD and VSS
    ok   dbg_top liberty_SS: 989 pins as the netlist and the abstract, each timed against its clock but test_mode and 175 unread inputs
    check-views dbg_top func: 8 passed, 0 failed
    check-views dbg_top shift: 2 passed, 0 failed
    views test: every case as expected

The tile's views are release 1.1's, rebuilt. The hand-off constraints of the
top count its port budgets from clock arrivals of 463.4 to 533.1 ps at SS and
292.0 to 337.3 ps at FF on ``clk`` (459.5 to 536.9 and 291.4 to 337.8 ps in
release 1.1), since the 60 new registers move the mean arrival that the
budgets count from.

From 1.1 to 1.2, top
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``release-1.1-2``)
     - release 1.2 (run ``release-1.2``)
   * - cells added, sign-off's ``cells_added``
     -
     - 348 (fill, decap and taps not counted)
   * - cells added, the project's count
     -
     - 270 of the plan (60 flops, one clock gate, one clock buffer, 208
       logic), 51 repair buffers, 27 hold buffers; the patched synthesis
       gives 278 cells for the new logic
   * - cells moved, removed, resized; nets rerouted
     -
     - 0, 0, 0; 652
   * - registers; synthesized cells (sign-off's count)
     - 12,272; 45,133
     - 12,332; 45,393
   * - placed cells, cell area (top's own)
     - 86,160, 12,454.8 um2
     - 86,508, 12,504.3 um2
   * - setup at SS, sign-off
     - +10.6 ps (the lanes' fold path)
     - +10.6 ps (the same path)
   * - hold at FF, sign-off
     - +3.7 ps (scan hop into ``g_counter[2].value[21]``)
     - +3.2 ps (the same hop)
   * - flat timing, func: setup at SS, hold at FF
     - +3.1 ps, +0.1 ps
     - +3.1 ps, +0.6 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +653.8 ps, +0.1 ps
     - +653.6 ps, +0.6 ps
   * - bank loop at SS, top's view and flat
     - +19.1 ps, +18.3 ps (bank 4)
     - +19.1 ps, +18.3 ps (bank 4); floors 16.1 and 15.3 ps
   * - skew over all registers on ``clk``, SS and FF
     - 80.4 ps, 54.6 ps (70,064 registers)
     - 80.4 ps, 54.6 ps (70,124 registers)
   * - port skew, clk at SS
     - 25.8 ps (limit 37.0)
     - 23.4 ps (limit 37.0)
   * - power on the workload at SS
     - 150.6 mW
     - 150.4 mW
   * - static drop, VDD and VSS
     - 1.41%, 1.44%
     - 1.41%, 1.44%
   * - partial pixels per 1,000 cycles; latency
     - 1,330; 8 cycles
     - 1,330; 8 cycles
   * - mutants, all and control (the configured bench alone)
     - 27 of 30 (1 more proved equivalent), 17 of 20
     - 27 of 30 (1 more proved equivalent), 17 of 20
   * - line and branch coverage
     - 100%, 99.0% (402 of 406)
     - 100%, 99.0% (403 of 407)
   * - longest scan chain, tile and top
     - 904, 815
     - 904, 848
   * - CI
     - 656 s at the landing of release 1.1
     - 1,154 s locally for ``5ed9659`` and 1,168 s for ``fc186fd``, each
       beside a sign-off or release run

The tile is release 1.1's, rebuilt to the same DEF, and its figures are those
of run ``release-1.1-2``: +5.9 ps setup, +7.0 ps hold, 9.83 mW, mutants 27 of
30 and 20 of 20 with the locked bench alone.

The ECO's own targets:

* No start cell moved: the frozen check found no change of ports, placement,
  pins, pin order or outline, and the goal ``cells_moved`` reads 0.
* The 270 cells of logic that the ECO added are within the 278 that the
  patched synthesis gives for the new logic. The command's 348 count the 78
  buffers of the ECO's repair as well, and no fill.
* The bank loop kept its slack in both views, and the own check holds it to
  floors 3 ps below release 1.1's.
* Flat hold at FF in the register file went from +0.1 ps to +0.6 ps.

Equivalence of the final ECO netlist with the patched RTL was proved by the
command (``equiv`` and ``rtl``, 12,332 registers) and by the project's own
proof (``make equiv-hits``). The scan shift through the new chains and the
reset from an unknown state ran with 0 errors. The planted fault of the hit
decision failed the patched bench alone.

Open
----

* The ECO's patches are not folded into ``rtl/``, ``model/``, ``tb/`` and the
  specification. The next new layout of the top takes them in.
* Flat hold at FF is +0.6 ps, on the same scan hop into the register file as
  in release 1.1.
* The SRAMs have a typical view only, so timing, power and drop at them are
  estimates.
* The bench reaches the forward path in its ``hits`` run, but cannot see it
  (Verification, Release 1.2 bench).
* CI took 1,154 s locally, under the 30 minutes planned, but almost twice
  release 1.1's, mostly for the ECO's design checks and layout. Both local
  runs shared the machine with a sign-off run, so CI alone is likely faster;
  that was not measured.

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
