route-8: route-7's open classes at their causes
==============================================

Route-8 is the first run of the whole flow from synthesis in one build folder, every stage at 14 threads
(``FLOW_THREADS=14``), on the scripts of the commit named in ``runs/README.rst``. Route-7's build folder was not
kept, so every stage ran again. It takes route-7's three open classes (clock-pin slew, capacitance, antenna) and
the corridor miss of the post-route stage at their causes, and the post-route stage no longer saves after its
extraction.

Clock tree
----------

Route-7's three clock pins over 150 ps at the typical corner were registers that the tree builder had hung
straight on a branch net of its tree, beside the leaf buffers of the next level: ``read_data[17]_reg`` of the first
delay line sat on ``clknet_7_0__leaf_clk_root_regs``, whose buffer stands 560 um north of the leaf buffers it
drives at the core's south edge. ``flow/cts.tcl`` now gives such registers a leaf buffer of their own, of the
leaves' master (``sg13g2_buf_8``), at their centre, on every clock net of more than 250 um that drives both
buffers and registers. The tree's repair buffers also stand on 150 short leaf nets beside registers; those were
left, since their slew is low. A first try without the 250 um bound buffered all of them (438 registers), which
would have moved the balance of the whole tree. The same stage found ``u_fit_unit``'s clock gate 730 um from its
buffer, at 152.2 ps at the typical corner on the cts database, so a clock gate more than 200 um from its buffer
gets a buffer beside it, and the gates' delay buffers balance their branches as before:

.. code-block:: text

   cts: 1 registers on branch clknet_7_0__leaf_clk_root_regs (949 um) moved to branch_leaf_5
   cts: 46 registers and clock gates on branch nets get 31 leaf buffers
   cts: clock gate u_fit_unit.u_clock_gate.gate 730 um from its buffer gets gate_leaf_0
   cts: 7 clock gates far from their buffers get a buffer beside them
   cts: 29 buffers ahead of clock gates

``make clock-report CLOCK_STAGE=cts`` (placement parasitics) then read, at the slow, typical and fast corners:

.. code-block:: text

   clk: 6222 registers, insertion delay min 2.095 mean 2.292 max 2.441 ns           (slow)
   rx     128 port registers ... worst +0.124 from the mean, 0 over 0.25          (slow)
   clock-pin slew: worst 66.3 ps (u_loop_sequencer.residual[52]_reg/CLK), 0 pins over 150 ps   (typical)
   clk: 6222 registers, insertion delay min 0.858 mean 0.936 max 0.995 ns           (fast)

Global and detailed route
-------------------------

Global route ended at -0.117 ns (route-7: -0.101 ns) with no overflow and 4,852,994 um of wire. Detailed routing
took 667 s and ended with no marker and 94 nets over the antenna ratio.

Post-route stage
----------------

``flow/post_route.tcl`` now holds what ``flow/eco.tcl`` and ``flow/fix.tcl`` share: sign-off's views and
extraction, the spares' dont_touch, the shift-mode hold procedure, the antenna passes and two new procedures.

- **Capacitance.** repair_design judges nets on its own estimate, which read up to 10% short of the extraction on
  the port input buffers of route-7. Before repair, every buffer or inverter loaded past nine tenths of its limit
  on the extracted parasitics takes the next size. The report is read line by line, and a line that is neither a
  row nor part of the frame stops the stage; a report with one such line appended stopped it, as it must
  (``capacitance report: unread line 'u_x/Y 0.27 0.31 slack VIOLATED'``, on the placed database).
- **Corridor.** A post-route legalization runs with the corridor made a hard blockage, so that no new or resized
  cell lands in it. A first try kept it soft and cleared it afterwards, as the earlier stages do: 484 cells had to
  leave it, and 172 found no site within reach (DPL-0036).
- The stage saves its database before its last extraction.

The round read:

.. code-block:: text

   eco 0: setup 0.344 ns tns 0.000 ns, hold slow/typ/fast 0.079/0.010/-0.030 ns, shift hold fast -0.030 ns, slew 1 cap 5, antenna nets 94
   eco 1: 55 buffers and inverters upsized for their load
   eco 1: setup 0.354 ns tns 0.000 ns, hold slow/typ/fast 0.519/0.310/0.175 ns, shift hold fast 0.175 ns, slew 0 cap 5, antenna nets 2, 51250 nets rerouted, 0 route markers, 1931 s

Hold repair inserted 5,770 buffers in func mode and 98 in shift mode, with 0.25 ns in hand. The full route moved
the loads of four port input buffers of ``tx_in`` from under 0.27 pF to up to 0.32 pF, so five capacitance misses
were left.

Fix stage
---------

The fix stage sizes buffers and inverters loaded past two thirds of their limit (0.2 pF for each unit of drive),
since its own full route moves the loads again: 147 were upsized, 94 of them port buffers and repeaters at the pins
of the pass-through corridor. It took four tries, each stopped by the tool, each answered in ``flow/fix.tcl``:

.. list-table::
   :header-rows: 1

   * - try
     - stopped by
     - cause
     - change
   * - 1
     - DPL-0036 on 36 ``tx_in`` input buffers
     - the upsized port buffers stand in the corridor, which the legalization blocks
     - corridor repeaters are legalized first, alone, with the corridor open, and held while the rest is
       legalized with it blocked
   * - 2
     - GRT-0232 in the incremental global route (the tool asked for Metal4 and Metal5 reserves of 0)
     - congestion after the upsizing, with the global-route stage's reserves (0.3, 0.2, 0.1)
     - let go on with its overflow (``-allow_congestion``)
   * - 3
     - DRT-0352 in the first antenna pass: the router refused the congested guides
     - as in try 2
     - reserves of 0.2 on Metal2, 0.1 on Metal3 and 0 above in this stage, without ``-allow_congestion``; the
       incremental global route then ended without overflow and the full route with no marker
   * - 4
     - ODB-0373 in the first antenna pass, a diode on ``fit_start``
     - a dont_touch net outside the spares' own list, left by hold repair on a spare's scan input
     - every dont_touch net is released for the diodes and held again after them

The fourth try ran through (1,382 s at 14 threads). Before repair it read the round's figures; repair_design
inserted 15 buffers, setup and hold repair found nothing to do, every signal net was routed again with no marker,
and two antenna passes took the 93 nets of the full route to none:

.. code-block:: text

   fix before: setup 0.354 ns tns 0.000 ns, hold slow/typ/fast 0.519/0.310/0.175 ns, shift hold fast 0.175 ns, slew 0 cap 5
   fix: 147 buffers and inverters upsized for their load
   fix: 62690 nets routed again
   fix: 0 route markers
   fix: antenna pass 1, 93 nets over the ratio
   fix: antenna pass 2, 7 nets over the ratio
   fix: antenna pass 3, 0 nets over the ratio
   fix after: setup -0.128 ns tns -0.181 ns, hold slow/typ/fast 0.511/0.293/0.152 ns, shift hold fast 0.152 ns, slew 3 cap 2
   fix: 0 antenna nets, 0 route markers

The full route lost what the round had gained. Setup misses on two bank-control registers at the channel mouths,
and the enables of the third delay line see 1.33 ns of slew (limit 0.6 ns); two ``tx_in`` buffers that were under
0.2 pF before the route are at 0.31 and 0.32 pF after it:

.. code-block:: text

   u_measure_path.measure_banks.macro_men[0]_reg/D (sg13g2_sdfrbpq_1)    9.30    9.43   -0.13 (VIOLATED)
   u_measure_path.measure_banks.macro_ren[3]_reg/D (sg13g2_sdfrbpq_1)    9.83    9.88   -0.05 (VIOLATED)
   u_measure_path.line[2].delay_line.memory.macro/A_WEN    0.60    1.33   -0.74 (VIOLATED)
   input21141/X                            0.30    0.32   -0.02 (VIOLATED)

The routed lengths of these nets, read from the two databases after the runs (odb's ``getWire().getLength()``),
barely differ between the round and the fix stage: ``_64516_``'s output 684.5 um in both, ``place10332``'s 774.6
and 789.5 um, ``input21141``'s 1,250.0 and 1,251.5 um, the third delay line's A_WEN net 805.1 and 770.1 um. So the
lower reserves did not make these nets detour. The slew miss has another cause: in the round the A_WEN and A_MEN
net is driven by ``place13378``, an ``sg13g2_buf_4``; in the fix stage repair_design's fanout repair (12 fanout
misses, 15 buffers) put ``fanout29553``, an ``sg13g2_buf_1``, on it, which drives the 770 um net at 1.33 ns. The
setup path's cells and their loads are the same in both databases (``_61905_``, ``place10333``, ``place10332``,
``_64516_``), so its 0.48 ns loss lies in the delays of the same wires and clock arrivals, and was not traced in
this session. Why ``input21141``, under 0.2 pF at the fix stage's first extraction, reads 0.32 pF on a net of
the same length after it is not known either.

Sign-off of both revisions
--------------------------

The own checks on the final database: the floorplan check passes with the corridor clean, the spare check fails
only on its listed item (the two-port centre bands, 131.2 um), the scan shift passes on all eight chains, and the
four-state simulation passes. The whole sign-off of the base (``signoff run signoff/iqc_engine.toml -j 8
--record``, build/signoff/iqc_engine, DRC 1,100 s of it) read:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed      nothing fails under the pending row iqc_engine:antenna:nets: remove the row
   FAIL  slack        38 of 39 items passed    setup/func/slow_1p08V_125C: -0.12837 ns, write_valid_reg/Q to macro_men[0]_reg/D; 2 of 12812 endpoints miss, by 0.1811 ns in all
   OPEN  electrical   11 of 19 items passed    line[2] A_WEN and A_MEN 1.334 ns (at most 0.5952); input21141/X 324.5 fF (at most 300)
   FAIL  clocks       16 of 17 items passed    nothing fails under the pending row iqc_engine:clocks:*: remove the row
   PASS  routing, drc, lvs, ir, power, gatesim, rtl, mutants, coverage, bench and the rest
   SIGNOFF FAIL iqc_engine (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst path, from sign-off's setup report (func, slow corner):

.. code-block:: text

   Startpoint: u_measure_path.measure_banks.write_valid_reg
   Endpoint: u_measure_path.measure_banks.macro_men[0]_reg
        4   35.8073    0.2407    0.4841    2.8835 ^ u_measure_path.measure_banks.write_valid_reg/Q (sg13g2_sdfrbpq_1)
        2   84.0471    1.0803    0.9981    3.8815 ^ _61842_/Y (sg13g2_nor2b_1)
        8  191.9693    1.2036    1.1186    6.9032 ^ place10332/X (sg13g2_buf_1)
        1  180.7519    2.4562    2.4606    9.3638 v _64516_/Y (sg13g2_nand3_1)
                                          -0.1284   slack (VIOLATED)

``_64516_`` is the gate that groute-6 found driving 382 fF round bank 0 (``runs/route-7.rst``). Here it drives
180.8 fF with 2.46 ns of slew, and ``place10332``, an ``sg13g2_buf_1``, 192 fF: two weak drivers on long nets that
the round's route left inside its margin and the fix stage's route did not.

Antenna and clock-pin slew pass: the two groups failed only on route-7's rows in ``signoff/pending``, which the
run found with nothing under them; the rows are removed. Hold is +0.105 ns at the fast corner in both modes, clock
pins see 69.1 ps at most at the typical corner, port skew is 0.236 ns, IR drop 0.73% (8.7 mV) at 86.5 mW. The
record check was not applicable, since the run wrote its figures to ``runs/signoff.csv``.

The respin (``FLOW_THREADS=4 make respin-checks``) connected 27 spare cells in 5 clusters and rerouted 63 nets,
none added, moved or resized; the carry-in has +1.708 ns at the slow corner and +5.527 ns at the fast one without
case analysis, the flags' read paths +0.361 ns. Equivalence, the base-layer XOR (no layer differs, and four layers
differ on the GDS with one cell moved, as they must), the scan shift and the hand-off views pass; the spare check
fails on its two listed items. The respin's whole sign-off (``signoff run signoff/iqc_engine_respin.toml -j 6
--record``) failed on the base's setup miss (-0.129 ns), held open the base's electrical misses, and failed antenna
and clocks on route-7's respin rows, which nothing fails under; frozen, goals, equiv, DRC and LVS pass:

.. code-block:: text

   SIGNOFF FAIL iqc_engine_respin (not signed off): 26 passed; failed: antenna, slack, clocks; open: electrical; not applicable: rebuilt, levels, faults, record

The stale rows are removed, and the respin's setup and electrical misses, the base's, stand in ``signoff/pending``.
``.ci/run`` passed on a clean clone of ca1c211 with an empty HOME in 8 minutes 10 seconds.

Open in the flow
----------------

- The fix stage's repair_design puts ``sg13g2_buf_1`` fanout buffers on long nets (the delay line's enables);
  the next try sizes the buffers it inserts on their extracted load, or runs the load-based sizing after it.
- The setup loss on bank control between the round and the fix stage, and the load of ``input21141``, are not
  traced; the next step compares the two stages' extracted path delays net by net.
- The fix stage's global route with the lower reserves, taken to get past GRT-0232 and DRT-0352.
- The post-route round and the fix stage size by different margins, in two procedures; one procedure with the
  margin as an argument belongs in ``flow/post_route.tcl``, which reruns both stages.
- The incremental global route writes no congestion report, so where its overflow lay on try 2 is not known.
