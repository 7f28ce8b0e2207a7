route-7: bank control at the channel mouths
============================================

Route-7 (commit 5e51aea; floorplan to global route at 6 threads, detailed route and later stages at 14) is route-5
with one floorplan change: logic is kept out of global placement south of the bank stacks. Groute-6 was the first
attempt at it.

Cause
-----

On route-5 the worst endpoint at global route was ``macro_ren[1]_reg`` of bank 1, at -3.797 ns. Its driver, an
``sg13g2_o21ai_1``, stood at (130, 1361) in the band between the coefficient store and bank 0, and the register at
its pin at (130, 1656), north of bank 0. No signal layer crosses a macro upright, so the net ran east through the
column gap and back west, 483 fF with 7.1 ns of slew. Placement estimates read the same path met, since a Steiner
tree crosses the macro. Global placement puts bank control at the centre of its pins, and the port registers of
the west column pull it under the stacks.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan change
     - global-route WNS before repair, after round 1, after round 2, stage's end (ns)
     - TNS at the end (ns)
     - hold at the end (ns)
     - wire length (um)
   * - route-5
     - none
     - -11.681, -4.878, -4.227, -3.797
     - -29.8
     - -0.524
     - 5,889,866
   * - groute-6
     - band between the coefficient store and the banks blocked
     - -6.826, -0.625, -1.771, -1.769
     - -5.0
     - -0.265
     - 5,260,838
   * - groute-7
     - the band and the bay above the delay lines east of the store blocked
     - -0.801, -0.962, -0.101, -0.101
     - -0.3
     - -0.029
     - 4,852,015

In groute-6 the same logic moved into the bay above the delay lines, east of the coefficient store, and
``macro_men[0]`` read -1.77 ns on a 382 fF net that detoured the same way:

.. code-block:: text

   _64516_ (sg13g2_nand3_1) at (420.5, 1270.1) -> macro_men[0]_reg/D at (62.9, 1568.7)
        1    0.382    5.132    4.068   10.917 v _64516_/Y (sg13g2_nand3_1)

Groute-7 blocks both areas, from the top of the delay lines to the banks' south halo and west of the banks' east
halo. Bank control then stands east of the stacks, at the channel mouths, and its nets run straight along the
channels. The blockages are lifted after global placement, like those of the channels, so that repair buffers,
clock buffers and spares may stand there. The floorplan and spare checks pass as before, with the two-port centre
bands as the listed miss. The worst endpoints at global route are now the bins of the measurement banks:

.. code-block:: text

   u_measure_path.measure_banks.bin_mirror_i[35]_reg/D (sg13g2_sdfrbpq_1)    9.82    9.92   -0.10 (VIOLATED)
   u_measure_path.measure_banks.bin_tone_i[35]_reg/D (sg13g2_sdfrbpq_1)      9.86    9.92   -0.06 (VIOLATED)

Detailed route and post-route repair
------------------------------------

Detailed routing took 989 s at 14 threads and ended with no marker, with 93 nets over the antenna ratio. The
post-route stage's extraction, which is sign-off's, read before repair:

.. code-block:: text

   eco 0: setup 0.108 ns tns 0.000 ns, hold slow/typ/fast 0.066/0.004/-0.035 ns, shift hold fast -0.035 ns, slew 0 cap 5, antenna nets 92

against -4.171 ns, 57 slew and 24 capacitance misses on route-5.

The round (3,471 s at 14 threads) repaired 18 buffers for slew and capacitance, found no setup miss, and inserted
5,830 hold buffers and 98 more in shift mode, with a hold margin of 0.25 ns. That margin answers eco-1, where the
full route after repair took fast hold from +0.05 to -0.178 ns. It routed every signal net again, ended with one
marker, a Metal3 short between ``VDD`` and ``clknet_leaf_269_clk_root_regs`` beside the pass-through column, and
needed three antenna passes:

.. code-block:: text

   eco 1: setup -0.081 ns tns -0.212 ns, hold slow/typ/fast 0.545/0.321/0.189 ns, shift hold fast 0.189 ns, slew 0 cap 4, antenna nets 1, 51272 nets rerouted, 1 route markers, 3471 s

Hold then held in both modes at every corner, with 0.189 ns left at the fast corner. Setup lost 0.19 ns to one
hold gate: ``hold29545``, an ``sg13g2_dlygate4sd3_1`` of 0.661 ns on the output of lane 0's ``result_valid_reg``,
which also starts the worst setup path, to ``bin_mirror_q[34]``.

Sign-off of route-7 after the round
-----------------------------------

``signoff run`` at -j 6 on the final database of this round (``build/signoff/route-7``):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - timing: slack
     - setup -0.081 ns at the slow corner, 5 of 12,812 endpoints, TNS -0.212 ns; hold met in both modes at every
       corner
   * - clocks
     - port registers within the limit at every corner; 3 clock pins at 236.4 ps of slew at typical (limit 150),
       on ``clknet_7_0__leaf_clk_root_regs``, one ``sg13g2_buf_16`` whose leaf net runs 1.85 mm round the first
       delay line to registers on both of its sides
   * - electrical
     - 4 input buffers at up to 312.8 fF (limit 300)
   * - antenna
     - 1 net, ``net9407``, ratio 427.7 against 200
   * - routing
     - 7,891 Metal2, 1,146 Metal3 and 318 Metal4 minimum-area markers and 15 Metal2 spacing markers
   * - lvs, ir, power, grid, macros, gatesim, rtl, equiv, bench, mutants, coverage, crossings, sdc, placement
     - PASS

The minimum-area markers come from the stage itself. The post-route stage saves its database once more after its
last extraction, and extract_parasitics drops the router's patches, as sign-off notes. The ``fix`` stage below routes
every signal net again and saves before it extracts. The own checks on this database also found 84 hold buffers of
the register port's crossing in the corridor, which the round's legalization, with its 300 um reach, put there.

Fix stage
---------

``flow/fix.tcl`` (``make fix``, between ``eco`` and ``final``) mends the last misses on the round's database with
sign-off's extraction. A hold gate on a path that misses setup takes the smallest cell that keeps 0.1 ns of hold
at every corner in both modes. Then repair_design and setup sizing run, hold is repaired with 0.05 ns in hand,
new and resized cells are legalized around the rest, and every signal net is routed again. An incremental route of
the changed nets was tried first and stopped with DRT-1010 on nets at the bank pins and on ``tx_out[143]``: the
router re-routes every net with a marker, and without the patches every net near the off-grid pins had one. The
respin's incremental route failed the same way on the round's database and routed cleanly on the fix stage's.

.. code-block:: text

   fix: hold29545 on u_measure_path.measure_banks.bin_mirror_q[34]_reg/D, hold 0.512 ns, delay 0.661 ns
   fix: hold29545 as sg13g2_buf_1, hold 0.312 ns
   fix: 62750 nets routed again
   fix: 0 route markers
   fix after: setup 0.115 ns tns 0.000 ns, hold slow/typ/fast 0.506/0.292/0.169 ns, shift hold fast 0.169 ns, slew 0 cap 8
   fix: 1 antenna nets, 0 route markers

The stage took 3,688 s at 14 threads, most of it the full route (no marker after 20 iterations) and three antenna
passes (75 nets, then 2, then 1).

Sign-off of both revisions
--------------------------

The whole sign-off of the base (``build/signoff/iqc_engine``, -j 8, 1,800 s) read:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  antenna      0 of 1 items passed      net13786 on Metal4 at _32842_/A1 (ratio 273.49, at most 200.00)
   OPEN  electrical   17 of 19 items passed    8 pins over; worst input21040/X 318.8 fF (at most 300)
   OPEN  clocks       14 of 16 items passed    237.44 ps (at most 150), u_measure_path.line[0].delay_line.read_data[17]_reg/CLK
   FAIL  record       12 of 18 items passed    the figures of route-3 in runs/signoff.csv
   SIGNOFF FAIL iqc_engine (not signed off): 26 passed; failed: record; open: antenna, clocks, electrical

Setup is +0.115 ns at the slow corner and hold +0.169 ns at the fast corner in both modes. The IR drop is 0.82%
(9.9 mV) at 86.0 mW. ``make record`` has written these figures to ``runs/signoff.csv``.

The respin (``make respin-checks``) connected 27 spare cells in 5 clusters and rerouted 63 nets, with no cell
added, moved or resized. The carry-in has +1.681 ns at the slow corner and +5.524 ns at the fast one without case
analysis, the flags' read paths +0.503 ns. Equivalence, the base-layer XOR (and its moved-cell failure), the scan
shift and the hand-off views pass. The spare check fails on its two listed items. The respin needed two fixes on
this base: its spares are dont_touch from the tree on, so the script releases them before connecting and holds them
again after (ODB-0373), and its incremental route failed with DRT-1010 on the round's database, whose patches were
gone, and routed cleanly on the fix stage's. The respin's whole sign-off (``build/signoff/iqc_engine_respin``)
passed slack, frozen, routing, equiv, bench and gatesim, and failed antenna, electrical and clocks on the base's
misses, which had no respin rows in ``signoff/pending`` when it started. DRC, LVS, goals (no cell added, removed, moved or
resized), mutants and the rest passed: ``SIGNOFF FAIL iqc_engine_respin: 27 passed; failed: antenna, clocks,
electrical, record``.

Open in the flow
----------------

``flow/fix.tcl`` repeats the view loading, the spare handling and the extraction procedure of ``flow/eco.tcl``.
They belong in one shared file, together with a post-route stage that saves before it extracts and clears the
corridor after its legalization; each of those changes reruns the post-route stage, about an hour, and was left for
the next run from the floorplan.
