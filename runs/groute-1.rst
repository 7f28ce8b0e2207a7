groute-1: setup repair at global route on the merged estimate
==============================================================

The global-route stage (``flow/groute.tcl``) repaired setup in two rounds on ``estimate_parasitics -global_routing``
with a 0.05 ns margin. On route-9's final database that estimate reads 0.586 ns more pessimistic than sign-off,
because a guide covers whole gcells and the estimate reads nets within one or two gcells at about twice their wire
(correlation-2). Route-9's stage entered repair at -0.834 ns on it with 250 failing endpoints, where the merged
estimate, the one that correlates, finds 30, and it left 349 repair buffers and 181 cells sized up.

Fix
---

Before each repair round and for the stage's reports, the stage now writes the placement and global-route estimates
as SPEF at both corners, merges them with ``scripts/merge_spef.py`` (a net whose Steiner estimate is under 5 fF takes
it, every other net the guides' value, as in correlation-2) and reads the merged files with ``read_spef``. Hold repair
and the antenna pass are unchanged, and hold is still repaired on placement estimates with 0.03 ns.

The resizer estimates again every net that it changes (new buffer nets, and the nets of a resized or swapped cell)
from the source of the session's last ``estimate_parasitics``, and ``read_spef`` does not set that source. A probe
session on route-9's ``groute.odb`` showed both cases. With ``read_spef`` alone the repair warns
``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` and leaves the nets it changes without
parasitics (``Found 2 partially unannotated drivers`` after one inserted buffer), so they were timed with pin
capacitance only. With ``estimate_parasitics -global_routing`` ahead of ``read_spef`` the same buffer's output net
carried 32.3 fF of wire from its new guide, and no driver was left partly annotated. The stage therefore writes the
global-route SPEF last, so that changed nets are estimated from their guides. Such a net is pessimistic until the
next round merges it again, and the guides see the detours round the SRAM stacks that a Steiner tree misses. The
3,523 drivers that the merged files leave unannotated are the unloaded spare cells, the ``clkload`` cells and the
unused ``A_DOUT`` pins of the delay lines.

Results
-------

The stage ran with ``FLOW_THREADS=3`` on route-9's ``cts.odb`` (commit 5654759, ``make groute``), and again at
b402f45, which changes a comment only, with the same figures and the same repair cells. Its log, kit library and scan
inputs free:

.. code-block:: text

   worst slack max -0.834                                  (global-route estimate, before repair)
   merge_spef: 33106 of 56471 nets take the placement estimate (under 5.0 fF)
   groute: merged estimate
   worst slack max -0.081
   [INFO RSZ-0094] Found 30 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   groute: repair round 1
   worst slack max 0.052
   [INFO RSZ-0098] No setup violations found                (round 2)

``make groute-estimate`` times the stage's database with sign-off's cell library and the scan inputs at 0, as
correlation-2 did. Repair cells are the instances named ``place``, ``fanout``, ``rebuffer``, ``wire``, ``split``,
``hold``, ``input`` and ``output`` that are in ``groute.odb`` and not in ``cts.odb``. The stage made none of the other
kinds in either run.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - route-9
     - groute-1
   * - repair cells (``rebuffer`` / ``wire``)
     - 349 (329 / 20)
     - 26 (8 / 18)
   * - their area (um²)
     - 3,213
     - 484
   * - cells sized up by setup repair
     - 181
     - 16
   * - design area added by the stage, with macros (um²)
     - 4,508 (1,924,510 to 1,929,018)
     - 1,190 (to 1,925,700)
   * - worst setup, stage log, global-route estimate (ns)
     - -0.117
     - -0.710
   * - worst setup, stage log, merged estimate (ns)
     - not read
     - +0.052
   * - worst setup, ``make groute-estimate``, global-route / merged (ns)
     - +0.165 / +0.503
     - -0.354 / +0.260
   * - rounding carry-in, slow corner, enable at 1 (ns)
     - +1.244
     - +1.232
   * - worst hold, stage log (ns)
     - +0.003 (global-route estimate)
     - -0.001 (merged estimate)
   * - wall time
     - 202 s at 14 threads
     - 242 s and 269 s at 3 threads

The merged estimate reads +0.260 ns, above the +0.15 ns aimed at, with a thirteenth of the repair cells. Its worst
endpoints are the bank bins (``bin_tone_q[35]``), lane 1's ``diff_q[16]`` and the fit ring's ``head[34]``, the same
arithmetic chains as route-9's. The stage's own reports (``groute_endpoints.rpt``, ``groute_timing.rpt``,
``groute_hold.rpt``) are now on the merged estimate. The stage's +0.052 and the +0.260 of ``make groute-estimate``
differ in the cell library (the kit's copy is about 0.1 ns slower on these paths, by correlation-2) and in the scan
inputs, which the stage leaves free.

Not run and open
----------------

Routing, the post-route stages and sign-off were not run on this database, so the setup that sign-off reads after
the new stage is not known. Correlation-2 measured the merged estimate at +0.034 ns from sign-off on route-9's final
database only. ``make correlation`` still times the plain global-route estimate under the item
``global-route-estimate``, so the row ``correlation/global-route-estimate`` stays in ``signoff/pending`` with these
figures until a full run shows the merged estimate within 0.2 ns under that item. The merged estimate reads a scan
shift path into ``u_measure_path.ingest.write_data[80]_reg/SCD`` at -0.001 ns of hold at the end of the stage, which
hold repair on placement estimates read as met. Post-route hold repair works on extraction and was not run. The
stage's wall time at 14 threads was not measured.
