Hit counter ECO
===============

These files made the top of release 1.2, which added the ``HITS`` counter as a
functional ECO on the routed top of release 1.1. They run at commit
``274c78e``, where ``make release`` applies the patches to a copy of the
sources, makes the ECO and signs off its top. The sources now hold the
counter and the top is laid out from them, so none of these files is part of
the build or of CI.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/hits/*.patch``
     - the counter's RTL, model, bench and specification against release 1.1
   * - ``scripts/apply_patches.sh``
     - applies the patches to a copy of the sources under ``build/``
   * - ``scripts/eco_hits_plan.py``
     - the plan of new cells from the patched synthesis
   * - ``flow/dbg_top/eco_hits.tcl``
     - the ECO stage on the routed top
   * - ``designs/dbg_top_hits.json``, ``signoff/dbg_top_hits.toml``
     - the ECO top's design file and sign-off configuration
   * - ``tests/faults/hits_decision.patch``
     - the planted fault of the ECO top's sign-off
