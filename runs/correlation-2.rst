Correlation-2: the flow's estimates against sign-off on route-9 (closure item C1)
===================================================================================

Closure item C1 asks that the global-route stage's setup lie within about 0.2 ns of sign-off's on the routed result.
Correlation-1 measured it on route-3, whose worst paths ran through 1 to 2 mm read-mux nets with small drivers, and
moved the flow's layer values to sign-off's extraction; the estimate was then 0.58 ns optimistic on the worst
endpoint. This record measures it again on route-9's final database, which signs off at +0.344 ns, with
``make correlation`` at commit 295dd82 (the build of route-9's fresh clone, ``FLOW_THREADS`` 8, about one minute).

Method
------

``flow/correlate.tcl`` opens ``final.odb`` at the slow corner in func mode (scan_en and scan_mode held at 0, clocks
propagated, the flow's ``read_constraints`` and layer values) with the platform's copy of the cell Liberty, which
sign-off's timing reads; the SRAMs' views are the kit's. Each session times the same database with one set of
parasitics:

- **extracted**: sign-off's own ``parasitics/slow_1p08V_125C.spef`` of the base's sign-off run. It gives sign-off's
  +0.344 ns on ``macro_ren[3]`` to the picosecond, and writes the 20 worst endpoints for the other sessions;
- **global-route estimate**: ``estimate_parasitics -global_routing`` from the guides stored in the database, as the
  global-route stage and every later repair estimate;
- **placement estimate**: ``estimate_parasitics -placement``, Steiner trees;
- **merged estimate**: both estimates written as SPEF in one session (``estimate_parasitics -spef_file``), and
  ``scripts/merge_spef.py`` takes for each net the global-route estimate unless the net's placement estimate is
  under 5 fF (about 25 um of wire), where it takes the placement one. The merged file is then read as parasitics.

``scripts/correlation.py`` compares each estimate's worst slack with sign-off's, and its offsets over the endpoints
within 2 ns of failing. It prints ``FAIL ITEM`` where the worst slack is more than 0.2 ns away, and
``scripts/listed.py`` holds that to the row ``correlation/global-route-estimate`` in ``signoff/pending``. It was run
once on sign-off's file against itself (offset 0, exit 0) and once on a file with an unparsed line (exit 1, the line
named); ``merge_spef.py`` stops on a file without nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - parasitics on route-9's final database
     - worst setup (ns)
     - from sign-off's (ns)
     - offset over the endpoints within 2 ns: median, 10th and 90th percentile (ns)
   * - sign-off's extraction
     - +0.344
     - 0
     - 0
   * - global-route estimate (the flow's)
     - -0.242
     - -0.586
     - -0.275, -0.693, +0.096 (1,174 endpoints)
   * - placement estimate
     - +0.194
     - -0.150
     - +0.079, -0.179, +0.239 (1,112 endpoints)
   * - merged estimate, placement estimate under 5 fF
     - +0.378
     - +0.034
     - +0.016, -0.173, +0.182 (1,147 endpoints)

With the kit's cell Liberty, as the flow's stages read it, the same database reads +0.208 ns extracted and -0.500 ns
on the global-route estimate (0.708 ns apart); the kit's library is about 0.1 ns slower than the platform's copy on
these paths, as correlation-1 found. With the threshold at 10 or 20 fF in place of 5, the merged estimate reads
+0.388 and +0.391 ns; the threshold was chosen from the gcell size and set on this database only, and no other
database has been timed with it.

The 20 worst endpoints at sign-off, with the summed cell and net delays of each worst path (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack: sign-off / global route / merged
     - cell delays: sign-off / global route / merged
   * - bank control ``macro_ren[3]``
     - +0.344 / +0.408 / +0.562
     - 6.48 / 6.52 / 6.38
   * - lane 0 ``sum[2][35]``
     - +0.461 / -0.096 / +0.449
     - 6.59 / 7.16 / 6.63
   * - lane 0 ``sum[2][33]``
     - +0.501 / -0.120 / +0.443
     - 6.55 / 7.18 / 6.63
   * - bank ``bin_tone_i[4]``
     - +0.507 / +0.339 / +0.754
     - 6.40 / 6.57 / 6.08
   * - lane 0 ``sum[2][34]``
     - +0.530 / -0.067 / +0.486
     - 6.49 / 7.10 / 6.56
   * - fit unit ``b_operand[12]``
     - +0.531 / +0.448 / +0.752
     - 6.15 / 6.23 / 5.94
   * - bank ``bin_mirror_q[34]``
     - +0.543 / +0.266 / +0.696
     - 6.38 / 6.65 / 6.16
   * - bank ``bin_mirror_q[35]``
     - +0.556 / +0.272 / +0.729
     - 6.36 / 6.65 / 6.13
   * - register file ``acc_rdata[11]``
     - +0.566 / +0.673 / +0.902
     - 5.62 / 5.62 / 5.42
   * - fit ring ``entry[0][574]``
     - +0.566 / +0.130 / +0.625
     - 6.31 / 6.71 / 6.23
   * - fit ring ``entry[0][575]``
     - +0.567 / +0.107 / +0.641
     - 6.29 / 6.70 / 6.19
   * - bank ``bin_mirror_q[33]``
     - +0.574 / +0.272 / +0.723
     - 6.35 / 6.65 / 6.14
   * - lane 2 ``diff_i[16]``
     - +0.581 / +0.422 / +0.774
     - 6.11 / 6.36 / 6.03
   * - fit ring ``head[34]``
     - +0.581 / +0.138 / +0.611
     - 6.37 / 6.77 / 6.29
   * - lane 1 ``diff_i[15]``
     - +0.583 / +0.452 / +0.721
     - 5.25 / 5.50 / 5.23
   * - lane 0 ``product[3][27]``
     - +0.587 / -0.009 / +0.583
     - 6.38 / 6.95 / 6.37
   * - bank ``bin_tone_q[35]``
     - +0.594 / +0.250 / +0.696
     - 6.29 / 6.65 / 6.14
   * - lane 1 ``diff_q[16]``
     - +0.596 / +0.245 / +0.573
     - 5.69 / 6.01 / 5.16
   * - fit ring ``head[35]``
     - +0.598 / +0.142 / +0.641
     - 6.33 / 6.74 / 6.23
   * - lane 2 ``product[0][27]``
     - +0.599 / -0.009 / +0.487
     - 6.52 / 7.12 / 6.63

Net delays (wire RC alone) sum to 0.04 to 0.17 ns on each path under every set of parasitics; the differences lie in
the cells' delays, which follow their loads. In ten of the twenty the three sessions take different worst paths to
the same endpoint (the bank and fit-ring registers), so their sums compare different paths.

Cause
-----

Route-9's worst paths are no longer long nets. The repeaters of C4 and the fix and touch stages left none of the
read-mux nets among them, and they are the arithmetic chains of the lanes, the fit unit's ring and the bank
registers: 13 to 50 cells each, on nets of a few microns. Comparing each net's total capacitance in the three
SPEFs (slow corner, the extracted file at its ``*C_UNIT`` of 1.12 pF), as medians of the ratio to sign-off's:

.. list-table::
   :header-rows: 1

   * - extracted capacitance
     - nets
     - global-route estimate / extracted
     - placement estimate / extracted
   * - under 2 fF
     - 18,435
     - 2.27
     - 1.11
   * - 2 to 5 fF
     - 16,454
     - 1.51
     - 0.97
   * - 5 to 10 fF
     - 8,451
     - 1.21
     - 0.97
   * - 10 to 30 fF
     - 8,029
     - 1.11
     - 0.94
   * - 30 to 100 fF
     - 3,429
     - 1.02
     - 0.96
   * - over 100 fF
     - 1,295
     - 1.03
     - 1.02

(56,093 of the 62,690 nets match by name between the files; the rest differ in their escaping and are not counted.)
A guide covers whole gcells, and the global-route estimate joins each pin to its gcell's centre, so a net inside
one or two gcells is read at two or more times its wire; correlation-1 found the same (guide 1.67 times the routed
length under 50 um). Along a chain of 35 cells on such nets each cell is 5 to 10% slower, and the path 0.4 to 0.6
ns. The layer values of correlation-1 are right for long nets, where the estimate now sits within 3% of sign-off.
On route-3 the optimism of the read-mux nets outweighed this, and on route-9, with those nets buffered, the
pessimism of the short nets is what shows.

The Steiner estimate is right on short nets but cannot see detours round the stacks (correlation-1: 210 um of
Steiner tree against 1,355 um routed on one read-mux net), so alone it reads 0.150 ns optimistic here, on the
pass-through corridor's ``tx_out`` paths. The merged estimate takes each where it holds.

Attempts and what stands
------------------------

1. Correlation-1, on route-3: the layer values of sign-off's extraction. 0.58 ns optimistic on the worst endpoint
   then; on route-9, 0.586 ns pessimistic.
2. The placement estimate on the routed result: 0.150 ns optimistic, within the goal on route-9, but blind to the
   detours that decided route-3.
3. The merged estimate: +0.034 ns from sign-off's worst slack, median offset +0.016 ns, eight in ten endpoints
   within -0.17 and +0.18 ns. On single endpoints it is up to 0.25 ns optimistic (``bin_tone_i[4]``), on paths
   whose short nets the detailed route loads more than a Steiner tree (pin access and jogs).

``make groute-estimate`` reports the global-route stage's own database on both estimates, as the figure to judge an
idea by at global route: route-9's ``groute.odb`` reads +0.165 ns on the global-route estimate and +0.503 ns on the
merged one (platform library, scan held at 0), against the stage log's -0.117 ns (kit library, scan free).

What is open: the global-route stage (``flow/groute.tcl``) still repairs on the global-route estimate, which
OpenROAD's resizer recomputes after each change and cannot take from a merged file; the post-route stages repair on
their own extraction, made as sign-off makes it. They repair against a pessimistic estimate, which costs area and not slack. The
row ``correlation/global-route-estimate`` lists the 0.586 ns with this cause. No stage was run again for this
record: changing ``read_constraints`` would change the inputs of every stage, and the base and its release were
left as signed off.
