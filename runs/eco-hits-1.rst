Run eco-hits-1: the hit counter as an ECO on the routed top
===========================================================

Release 1.2 adds ``HITS`` at 0x0028 to the top of release 1.1 without a new
layout. The start is the base top's routed and repaired database before fill
(``5_eco``), which make rebuilds unchanged from the frozen sources. The
patched RTL synthesizes to 45,411 cells and 12,332 registers, against 45,133
and 12,272 for the base, so the new logic is 278 cells and 60 registers in
the synthesis's own count.

The layout stage (``flow/dbg_top/eco_hits.tcl``) takes its cells from a plan
that ``scripts/eco_hits_plan.py`` writes from the patched synthesis and the
base's routed netlist:

* The register file's new logic (hit events, hit count, the counter and its
  gate) is copied from the patched synthesis as the fan-in cones of its new
  registers, cut at registers and at the reset tree: 117 cells. Walking these
  cones beside the ``UPDATES`` cones of the routed top pairs 59 of them with
  a twin, on which each is first placed.
* Each bank's hit is built from one net of the merge stage's tag compare.
  The candidates are the nets of the victim flag's cone that the tag compare
  alone feeds, with or without the forward select. Their function comes from
  600 random vectors through the cells' Liberty functions. Five banks give
  the read hit itself (two cells: a NAND2 with the forward select and an
  OAI21 with the forwarded hit) and three give the compare already combined
  with the forward select (one OAI21).
* ``HITS`` is ORed into the read word at each ``read_data`` flop's D pin,
  with a decode of word 10 from the address register.

Every start cell is locked and kept from repair. New cells are legalized in
free sites, the new flops are inserted in their twins' scan chains ahead of
the twins, the nets whose pins changed are routed again, and the routed
repair hook repairs on extracted parasitics.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change
     - setup / hold after the ECO (ps, flow's timing)
     - repair and hold buffers
   * - 1
     - counter gate on the net above its twin's leaf buffer, read port RVT
     - -333.0 / +2.9
     - 6 / 60
   * - 2
     - counter gate on the net above the leaves of nearby free-running
       registers, chosen by the new flops' arrival; read port LVT
     - +4.7 / +3.1
     - 65 / 27
   * - 3
     - register outputs read from the nearest buffered copy
     - +4.3 / +3.1
     - 59 / 27
   * - 4
     - decode of word 10 by the address register
     - +5.0 / +3.1
     - 51 / 27

In try 1 the counter's flops were clocked at 411 to 422 ps at SS, while the
hit count that feeds them launches at 535.6 ps, and the UPDATES counter's
own flops sit at 502 to 516 ps. The net above the twin's leaf is early
because the tree hangs the register file's clock gates high to balance their
gated branches. The counter's adder, copied at the synthesis's drive
strengths, then missed by 333 ps:

::

    535.6  clock network delay (propagated)     launch at u_regfile.hit_count[0]
    355.9  clock network delay (propagated)     capture at u_regfile.g_counter[6].value[31]
    -333.0 slack (VIOLATED)

Try 2 tries each net above the leaves of free-running registers within 40 um
of the counter and keeps the one whose flops arrive nearest the UPDATES
counter's: ``clknet_10_0__f_clk``. After routing the new flops are clocked at
531 to 542 ps, inside the spread of the top's registers (492 to 563 ps at
SS). The same try moved the read port's NOR2 and OR2 to LVT. The read word's
crossing path from the address register (max delay 740.7 ps) had met by a few
picoseconds, and the RVT OR2 put it 5.1 ps short.

Two faults were found by reading the layout and fixed before try 4:

* The sign-off's frozen check could not read the netlist, because a new cell
  and a new net had one name (``eco_hits_bank0_event``). New nets take a
  suffix.
* The top's bank-loop view found 157 drivers partly annotated after a
  parasitics file's round trip. The new cells had been created with bare
  brackets in their names, where the netlist reader stores them escaped, so
  the file's pin names did not reach them. The cells now take escaped names.

In try 3 the ten address nets, which the decode reached from the pins 80 um
away, each still took a repair buffer. Try 4 places the decode by the
address register, so that one wire takes the match to the read word.

Result
------

Figures of try 4, which the fresh clone of commit ``91865d9`` repeated
exactly:

.. list-table::
   :header-rows: 1

   * - figure
     - base top (release 1.1)
     - ECO top
   * - flow's setup / hold, routed
     - +4.7 / +5.4 ps
     - +4.9 / +5.3 ps
   * - cells added, sign-off's ``cells_added``
     -
     - 348
   * - of them, the plan's cells
     -
     - 270: 60 flops, one clock gate, one clock buffer, 208 logic
   * - of them, repair and hold buffers
     -
     - 51 and 27
   * - cells moved, removed, resized
     -
     - 0, 0, 0 (sign-off's frozen check)
   * - nets rerouted (sign-off)
     -
     - 652
   * - bank loop, top's view / flat
     - +19.1 / +18.3 ps
     - +19.1 / +18.3 ps
   * - flat timing, func SS setup / FF hold
     - +3.1 / +0.1 ps
     - +3.1 / +0.6 ps
   * - skew over all registers, SS / FF
     - 80.4 / 54.6 ps
     - 80.4 / 54.6 ps
   * - longest top chain
     - 815 flops
     - 848 flops
   * - SLVT share
     - 0%
     - 0%

The sign-off command's ``cells_added`` counts no fill, decap or tap: its 348
equal the project's count of plan cells and buffers. The 270 logic cells are
within the 278 that the patched synthesis gives for the new logic, before
any buffer.

Each bank's worst loop path, from the own check ``bank-loop`` on both tops:

.. list-table::
   :header-rows: 1

   * - bank
     - top's view, base / ECO (ps)
     - flat, base / ECO (ps)
   * - 0
     - 60.4 / 59.8
     - 59.9 / 59.3
   * - 1
     - 48.9 / 48.9
     - 48.9 / 49.0
   * - 2
     - 39.0 / 38.9
     - 38.5 / 38.4
   * - 3
     - 59.9 / 60.0
     - 59.2 / 59.3
   * - 4
     - 19.1 / 19.1
     - 18.3 / 18.3
   * - 5
     - 42.6 / 42.6
     - 36.9 / 36.9
   * - 6
     - 54.0 / 54.1
     - 49.5 / 49.5
   * - 7
     - 47.5 / 47.5
     - 42.0 / 42.0

The largest loss is 0.6 ps in bank 0. The forward segment, which the new
gates read through the forward select, lost up to 15.4 ps (bank 1, from
287.3 to 271.9 ps) and keeps over 130 ps.

The thinnest flat hold at FF is the scan hop into
``u_regfile.g_counter[2].value[21]`` in both tops, +0.1 ps in the base and
+0.6 ps in the ECO top. The new counter's scan hops meet hold by +5.3 ps and
more there.

Other checks of this run, on the ECO top of the working build:

* equivalence of the final netlist with the patched RTL (``make equiv-hits``):
  proved;
* the ECO's sign-off with ``--only lock,design,bench,mutants,coverage,faults``:
  all pass; the patched bench's 14 runs pass, mutants 27 of 30 caught (one
  more proved equivalent) and 17 of 20 in control logic, lines 100% and
  branches 99.0%, and the planted mutant of the hit decision fails the bench;
* ``--only frozen,structure,crossings``: all pass (the goals item failed in
  that partial run only because it measures no bench or area figures);
* scan shift through the new chains and the unknown-state reset
  (``make scan-sim``, ``make xcheck``): 0 errors;
* ``make check-final-hits`` and ``make early-hits``: pass.

The lock check of the ECO's configuration passes with the top's locked limits
file included, and failed on a scratch copy in which that file had one line
added (``1 of 9 locked files are missing or changed``).

Not checked in this run: the whole sign-off of the ECO top, which run
``signoff-1.2`` makes.
