Simulation figures of the interface, the specification and the integration notes
=================================================================================

The timing figures that the interface document, the specification and the
integration notes give for resets, the register port, ``CONTROL`` writes, the
depth port and the packet-store entries were measured on the RTL of commit
``4603803`` in the simulator. No synthesis, layout or sign-off was run for
this record. Every run is made by ``tests/doc_figures/run.sh``, which runs
each bench through ``tools/bench_sim.sh`` as ``make rate`` does, in the work
folder given as its argument (``build/doc_figures`` by default), and prints
the figures of each run. The sources of that commit were exported into a
folder outside the checkout with the script's folder added, and the script
ran there with two simulator runs at a time, in 39 seconds::

    git archive 4603803 rtl model tb tests macros designs tools | tar -x -C $WORK/src
    git archive HEAD tests/doc_figures | tar -x -C $WORK/src
    cd $WORK/src
    SIMULATE="bash tools/bench_sim.sh" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      JOBS=2 bash tests/doc_figures/run.sh $WORK/figures

The script makes three benches at run time, two of them from the project's
own benches, and keeps them in the work folder:

* The singles bench, ``top_rate_tb.sv``, is ``tests/rate/top_rate_tb.sv``
  with ``tests/doc_figures/singles.patch`` applied. The patch adds a traffic
  ``singles`` of 600 triangles, each the bench's own sliver placed on the
  middle of a screen tile (``sliver(2048 tx + 1024, 2048 ty + 1024, n % 2
  == 1, 0)`` for ``tx = 100 + n % 30`` and ``ty = 60 + n / 30``), so that
  each gives one record of eight partial pixels, one for every tile. With
  ``+stop_register_clock`` the bench holds ``clk_reg`` low from the start of
  the traffic on.
* The monitored bench, ``dbg_top_probe_tb.sv``, is ``tb/dbg_top_tb.sv`` with
  the monitors of ``tests/doc_figures/doc_monitor.svh`` inserted before its
  ``endmodule`` and nothing else changed. They sample at each clock's rising
  edge and count the ``clk`` edges from ``rst_n`` rising to the edge that
  loads each ready with 1, the edges of every register access (the
  ``clk_reg`` edge that takes the word, the one that raises
  ``u_reg_front.request``, the ``clk`` edge on which ``u_reg_front.access``
  performs it and the ``clk_reg`` edge that raises ``reg_ack``), the readies
  around every write of ``enable`` = 0, and, for every eviction, the pops of
  other banks at ``u_evict_arb`` while it waits at its bank's head and the
  transfers of other banks on the depth port before its own.
* The directed bench is ``tests/doc_figures/doc_probe_tb.sv`` itself. It runs
  without the model: three packets and no coverage, then ``STATUS``; a write
  of ``enable`` = 0 in 20 trials while both ports take a transfer every cycle
  (packets and empty last records); a second write of ``CONTROL`` = 0x3 moved
  in ``clk`` cycles across the end of an invalidate that waits behind a pixel
  record sent ahead of its packet, followed by a flush; and an invalidate
  written with ``enable`` = 0 behind such a record.

The file lists that the script writes hold the same files as those of
``tests/rate/run.sh``, ending with the bench. For the singles bench, a copy of
``rtl/dbg_pkg.sv`` with ``CROSS_EVALUATORS`` = N and ``PACKET_ENTRIES`` = E
replaces the package in the list. The singles traffic ran with N = 2 to 6
and E = 4, and with N = 2, 4, 5 and 6 and E = 8. At N = 2 and E = 4, corners
and edges ran with ``clk_reg`` running, and corners, edges and singles with
``+stop_register_clock``. The monitored bench ran every test that
``designs/dbg_top.json`` lists for the top bench, ten at commit ``4603803``,
with seeds 1, 2 and 3. Every run ended with ``BENCH PASS`` and exit 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - runs
   * - ``clk`` edge after ``rst_n`` rises on which both readies rise
     - the 264th in 258 resets, alone and together with ``rst_reg_n``; the
       262nd in the 3 resets with ``test_mode`` high, which bypasses the
       synchronizer
     - monitored bench, 30 runs
   * - register access: request level, performing edge, ``reg_ack``
     - request level on the ``clk_reg`` edge after the word edge, which was
       the first edge to sample ``reg_req``; access on the third ``clk``
       edge after it; ``reg_ack`` on the third ``clk_reg`` edge after that; in
       all 1,702 accesses that no reset disturbed
     - monitored bench, 30 runs
   * - readies after a write of ``enable`` = 0 performed on edge C
     - high in the cycle after C, low from C + 1 on; one transfer on each
       port at C + 1 and none later, in 20 of 20 trials with both ports
       streaming; the same readies in the 240 writes of the monitored bench
       made while they were high
     - directed bench, monitored bench
   * - pops of other banks while an eviction waits at its bank's head
     - at most 7, over 14,897 evictions
     - monitored bench, 30 runs
   * - transfers of other banks on the depth port before an eviction's own
     - at most 9 (random test, seeds 1 and 3), over 14,897 evictions
     - monitored bench, 30 runs
   * - ``idle`` with three packets in the setup store and no coverage
     - ``STATUS`` = 0x00000003, ``TRIANGLES`` = 3, three slots stored
     - directed bench
   * - invalidate with ``enable`` = 0 behind a record sent ahead of its
       packet
     - ``invalidate_busy`` still 1 and the packet not taken 4,000 cycles
       later; the walk ended 299 cycles after ``enable`` was written to 1
     - directed bench
   * - rate traffic with ``clk_reg`` stopped
     - the same figures and the same evictions checked against the model as
       with it running (corners 1,142 and 546, edges 1,333 and 635, singles
       1,333 and 600)
     - singles bench, N = 2, E = 4, corners, edges and singles

The round-robin arbiter takes each other bank at most once ahead of a waiting
head, so seven pops is its bound. Up to three words wait between the arbiter
and the port (two buffer entries and the output register), but when the
pointer has just passed the waiting bank the last of them is that bank's own,
so at most nine transfers of other banks come first. The runs reach both
bounds.

Second invalidate write
^^^^^^^^^^^^^^^^^^^^^^^

C2 is the ``clk`` edge that performs the second write, D the edge on which the
first invalidate's ``invalidate_busy`` falls inside the coverage queue, and
"read" is what a ``STATUS`` read performed on C2 returns. The flush after
each trial sent no eviction.

.. list-table::
   :header-rows: 1

   * - C2 - D
     - read of ``invalidate_busy``
     - walks
   * - -11 to -1 (10 trials)
     - 1
     - 1, the write joins the invalidate
   * - 0 and 1 (2 trials)
     - 1
     - 2, the write starts a new invalidate
   * - 2 to 11 (11 trials)
     - 0
     - 2

``STATUS`` holds ``invalidate_busy`` one register behind the coverage queue and
the read data one more, so a read performed on D or D + 1 still returns 1.

Packet-store entries
^^^^^^^^^^^^^^^^^^^^

Singles traffic, partial pixels per 1,000 cycles over the bench's window of
420 triangles (3,360 partial pixels). The bench prints the quotient rounded
down.

.. list-table::
   :header-rows: 1

   * - N
     - tiles' rate
     - four entries
     - eight entries
   * - 2
     - 1,333
     - 1,333
     - 1,333
   * - 3
     - 2,000
     - 2,000
     - not run
   * - 4
     - 2,667
     - 2,285 (1,470 cycles)
     - 2,666
   * - 5
     - 2,667
     - 2,285 (1,470 cycles)
     - 2,666
   * - 6
     - 4,000
     - 2,285 (1,470 cycles)
     - 4,000

With four entries one triangle passes every 3.5 cycles from N = 4 on, about
286 per 1,000 cycles, and eight entries give the tiles' rate, so the entries
set the limit there.

Not run or not seen
-------------------

The simulator resolves no synchronizer late, so the 265th edge after
``rst_n`` and the fourth edges of the register handshake rest on reading
``dbg_reset``, ``dbg_sync`` and ``dbg_reg_front``, not on a run. On
scratch copies of the RTL, the directed bench failed on five planted faults,
one per check (setup store busy while packets are stored, setup and coverage
intake ignoring ``enable``, an invalidate write dropped while ``STATUS``
reads busy, an invalidate leaving entries valid); these copies are not in
the repository. The stopped
register clock was run only without register accesses after the reset. The
singles traffic was run with the depth unit always ready, and N = 3 with
eight entries was not run.
