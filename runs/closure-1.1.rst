Closure of release 1.1's top in the flow's own timing
======================================================

The project's CI failed on commit ``5bf3a5e`` (exit 2 after 761 s) in the
layout checks of the top, ``make check-top`` and ``make check-final-top``.
Neither had run on release 1.1's layout before, since run ``record-1.1`` ran
``make signoff``, which does not include them. This run record gives the
causes, the layouts that were tried and what was kept. All layouts here are of
commit ``5bf3a5e``'s RTL and tile, laid out again from the top's floorplan,
with the tile unchanged (its stages repeat run ``record-1.1`` to the tenth of
a picosecond).

What failed
-----------

* **Setup SRAMs off the north edge.** The floorplan put each setup SRAM at the
  core's north edge less its height, and placement snapped it onto the 48 nm
  M4 track grid, 12 nm above the edge (top at 167.952 um, edge at 167.94 um).
  Release 1.0's tile was 88 rows of 2.16 um high, so the edge lay on that grid;
  release 1.1's tile is 606 rows of 0.27 um, which does not. The check printed
  ``FAIL setup SRAM u_dispatch.u_setup.u_high.u_ram is not at the north edge``
  for both SRAMs, which is also the one input on which the check has been seen
  to fail for this cause.
* **Setup after placement**: -16.9 ps (TNS -105.4 ps), ideal clocks. The worst
  path runs from ``u_dispatch.u_queue.a_partial_rows[4]`` through the dealer
  queue's row starts (three chained 5- to 7-bit adds, mapped to full-adder
  chains) to ``b_partial_start[41]``; the next ones are the lanes' folds
  (``u_lanes.g_lane[2].u_lane.fold_zmax[11]``, -13.1 ps). The setup repair
  stopped with the note that its further steps gained less than their area
  cost at the price that the flow set (20).
* **Setup after routing**: -3.1 ps (TNS -9.6 ps), in bank 4's loop, from the
  SRAM's read data to ``u_bank4.write_zmin[14]``. The SRAM's clock arrives
  94 ps after the capturing register's in that path (557.3 ps against
  463.3 ps, 25.2 ps of it given back as common path), while the paths into the
  same SRAM had +70.7 ps.

What was tried
--------------

Each row is one layout of the top from its floorplan, with the floorplan's
SRAM fix below.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup after placement
     - setup, hold after routing (final)
   * - CI of ``f796c17``
     - SRAMs moved one track down, nothing else
     - -16.9 ps
     - -3.1 ps, +3.1 ps
   * - e1 (4 threads)
     - the top's layout at high effort
     - -16.1 ps
     - +12.8 ps, +5.6 ps
   * - e2 (4 threads)
     - the top's repair prices area at 30 in place of 20 and closes the ends
       within reach
     - +23.2 ps
     - +4.6 ps, +5.4 ps
   * - e3 (4 threads)
     - each SRAM's clock hung where the worse of the setup slacks into it and
       out of it is largest, in place of where it meets its reader's
     - -16.9 ps
     - -8.2 ps, +5.3 ps
   * - e4 (8 threads)
     - e1 and e2 together
     - +23.2 ps
     - +2.1 ps, +3.2 ps
   * - e2 (8 threads)
     - as e2
     - +23.2 ps
     - +4.6 ps, +5.4 ps

* e2 was kept (commit ``f759e49``). Its every stage repeated at 4 and at 8
  threads. Its top ends with 114,963.6 um2 of instances (with the SRAMs and
  tiles), 0.2% more than the failing layout's 114,719.2 um2. The worst routed
  paths are the lanes' folds (``u_lanes.g_lane[5].u_lane.fold_zmax[11]``,
  +4.6 ps); after placement they and the lanes' ``complete`` flags lead, at
  +23.2 ps.
* e1 ended with more setup after routing but failed the placement check, and
  e4 gained nothing over e2 while its routed repair gave 23 ps of setup back
  for hold (+25.6 ps after detailed routing, +2.4 ps after the repair).
* e3 was dropped: with the SRAMs clocked for balanced slacks the routed top
  missed by 8.2 ps. Why the balance chosen at the clock-tree stage did not
  hold through the later repairs was not examined.

Also changed
------------

* The floorplan moves a setup SRAM that placement lifts above the core back
  by one track and stops with an error if it still does not end within 48 nm
  below the edge; the check accepts an SRAM edge up to one track below the
  core's and none above (commit ``f796c17``). Both SRAMs now end 0.036 um below
  the edge.
* The repair-settings and clock-tree hooks became inputs of every layout
  stage in the Makefile (commit ``2c206c3``). Before, a changed setting left
  the old layout standing, which is how the first try of e1 and e2 laid
  nothing out.

Not done here
-------------

The sign-off command was not run on these layouts; the whole sign-off of the
kept one is run record ``signoff-1.1``.

After run signoff-1.1: the core inputs' registers
--------------------------------------------------

Run ``signoff-1.1`` signed off both levels, but flat timing missed hold at FF
by 4.8 ps on three ends of the setup skid, ``u_dispatch.u_setup.held[2]`` to
``[4]``, from the input ``rast_setup_valid``. The core ports' budgets count
from the mean clock arrival at the registers: the top's view takes it over
the top's own registers, flat timing over the tiles' as well, which are
clocked earlier, so in flat timing an input arrives about 14 ps sooner
against the same capturing register. The top's view gave those ends +8.1 to
+11.4 ps.

In that run's routed top, the 1,063 registers that the core inputs reach
(``rast_*`` and ``depth_ready``) met hold at FF by +8.1 ps and more in the
top's view; 54 of them by less than 18 ps, the 15 ps that cover the gap plus
the routed repair's 3 ps in hand. Their setup slack at SS was +22.2 ps and
more (``u_dispatch.u_setup.u_skid.write_pointer``), so delay on them costs no
setup that binds. The layout now gives those registers 15 ps more hold
uncertainty than the constraints' 8 ps; the constraints, which sign-off
reads, are unchanged. Two layouts of the top from the floorplan, at 8
threads, with the tile unchanged:

.. list-table::
   :header-rows: 1

   * - layout
     - where the 15 ps apply
     - final hold buffers in the top
     - flow's final setup, hold
     - flat hold at FF, func and shift; flat setup at SS
   * - run ``signoff-1.1``'s layout
     - nowhere
     - 11,607 (102,814 cells)
     - +4.6 ps, +5.4 ps
     - -4.8 ps, -4.8 ps; +3.1 ps
   * - f1 (commit ``d2394ff``)
     - every stage from placement on
     - 14,138 (105,113 cells)
     - +3.1 ps, +5.5 ps
     - +0.4 ps, +0.4 ps; +3.1 ps
   * - f2 (commit ``bc8ca54``), kept
     - the routed repair alone
     - 11,806 (103,018 cells)
     - +3.2 ps, +5.4 ps
     - +0.1 ps, +0.1 ps; +3.1 ps

* In f1 the repairs after the clock tree and after global routing, which read
  the skid's ends up to 84 ps short of hold before the wires are known, padded
  the 1,063 registers by 2,531 more hold buffers than before. Once routed,
  only 54 ends needed more delay, so f2 gives the margin to the routed repair
  alone. Its rounds before rerouting found 242 ends short of the margin,
  inserted 159 hold buffers and left 10 ends up to 1.0 ps short of it (the
  repair's warning RSZ-0064), which lies within the 15 ps that are not part of
  the constraints; after rerouting, the last round found 58 ends and inserted
  34 more.
* In f2, flat timing's worst hold at FF is +0.1 ps in both modes, on the scan
  hop into ``u_regfile.g_counter[2].value[21]``, which the change does not
  touch (+0.3 ps in run ``signoff-1.1``), and the setup skid's ends have
  +6.4 ps and more. The three ends that failed lie outside the ten worst.
* The setup after placement (+23.2 ps) and after the clock tree (+9.2 ps) of f2
  equal those of run ``signoff-1.1``, which the stage logs show to the tenth
  of a picosecond; only the routed repair's stage and the final one differ.
* The flat timing figures are from ``make flat-func-FF flat-shift-FF
  flat-func-SS`` on each layout. The sign-off command's figures for f2 are
  those of the next whole sign-off.

After run signoff-1.1-2: the hold buffers' flavour on the core inputs
----------------------------------------------------------------------

In run ``signoff-1.1-2`` the top's worst setup path was ``rast_setup_valid``
to the setup skid's ``held[5]`` at +9.4 ps, through one hold buffer
(``hold126012``, BUFx2 in RVT, 29.1 ps at SS) that the routed repair put
there for the core inputs' 15 ps of extra hold uncertainty; the lanes' fold
paths followed at +9.5 ps. Flat timing of the same build (release 1.1's,
read with the flat timing check's set-up) gave that end +30.0 ps of setup at
SS and +14.8 ps of hold at FF: the buffer is needed for flat hold, but not
all of its delay. Of the skid's seven ``held`` ends, five had such buffers
(``held[2]`` two in parallel branches, BUFx4 of 37.8 ps), and so did the
skid's ``count`` and ``write_pointer``.

The LVT flavour of a buffer has the same footprint and pins, so a swap on the
routed database needs no new wire. In the flow's own timing of that routed
top, loaded at both corners, the swap gave back about 8 ps at SS for about
3 ps at FF. Layout f3 (commit ``a909f0a``) does it as the last step of the
top's routed repair: each end from a core input with under 20 ps of setup
slack whose worst path runs through RVT hold buffers gets their LVT flavour,
kept only if every register that those buffers reach keeps 3 ps of hold (the
routed repair's own margin) with the extra uncertainty; the step repeats
while it swaps, since ``held[2]``'s parallel branch became its worst path
after the first swap. From the same routed database at 8 threads, the stage
log reads:

::

    eco: u_dispatch.u_setup.held[3]$_DFF_P_/D: 1 hold buffers made LVT, setup 3.2 to 11.4 ps, their loads' hold 5.7 ps
    eco: u_dispatch.u_setup.held[5]$_DFF_P_/D: 1 hold buffers made LVT, setup 4.6 to 11.7 ps, their loads' hold 7.4 ps
    eco: u_dispatch.u_setup.held[4]$_DFF_P_/D: 1 hold buffers made LVT, setup 4.8 to 13.1 ps, their loads' hold 7.7 ps
    eco: u_dispatch.u_setup.held[1]$_DFF_P_/D: 2 hold buffers made LVT, setup 6.1 to 19.7 ps, their loads' hold 7.7 ps
    eco: u_dispatch.u_setup.u_skid.write_pointer$_DFF_P_/D: 3 hold buffers made LVT, setup 18.0 to 49.3 ps, their loads' hold 12.3 ps
    eco: u_dispatch.u_setup.held[2]$_DFF_P_/D: 1 hold buffers made LVT, setup 3.0 to 11.3 ps, their loads' hold 5.9 ps
    eco: 10 hold buffers made LVT on 6 core-input ends under 20.0 ps in 3 rounds, 0 ends refused for hold

The flow's final top moved from +3.2 ps setup and +5.4 ps hold to +4.7 ps and
+5.4 ps; the cells stay 103,018. The whole sign-off of f3 is run
``signoff-1.1-3``: the top's worst setup path is the lanes' fold path at
+10.6 ps, the paths from ``rast_setup_valid`` have +16.5 ps and more, hold
and every own check are as before (flat hold at FF +0.1 ps, on the scan hop
that the change does not touch). The first trial, at 4 threads from the
routed database of run ``release-1.1``, swapped the same ten buffers.
