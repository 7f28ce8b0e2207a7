route-9: the fix stage at its causes, and the touch stage
========================================================

Route-9 starts from route-8's build folder. The stages through the post-route round kept their databases, since
the content of their inputs had not changed (route-8's round: setup +0.354 ns, five capacitance misses, two antenna
nets). It takes route-8's two open classes, setup and the electrical misses that its fix stage made, at their
causes, and adds a stage after the fix stage that mends the last electrical misses by sizing alone. Every stage
ran with ``FLOW_THREADS=14``.

Route-8's fix stage, traced
---------------------------

The worst path of route-8's sign-off was timed on both databases with their own extractions
(``eco_1_slow.spef`` of the round, ``fix_1_slow.spef`` of the fix stage), and the nets on it and on the two
capacitance misses were read from both databases:

.. code-block:: text

   net                            round (eco)                fix stage
   _61842_/Y (nor2b_1)            62 fF, slew 0.797 ns       84 fF, slew 1.080 ns
   place10332/X (buf_1)           196 fF                     192 fF
   _64516_/Y (nand3_1)            152 fF, slew 2.092 ns      181 fF, slew 2.456 ns
   macro_men[0]_reg/D slack       +0.405 ns                  -0.128 ns
   net21140 (input21141/X)        1,149 um Metal2, 0.166 pF  1,174 um Metal2, 0.321 pF
   net21036 (input21037/X)        1,108 um Metal4, 0.150 pF  1,108 um Metal4, 0.303 pF

The two ``tx_in`` nets kept their layers and lengths and doubled their capacitance: the full route laid other
wires beside them along the 1.1 mm run of the bus. The setup path met in the round through an ``sg13g2_nand3_1``
at 2.09 ns of slew, so the extra load on two of its nets took 0.53 ns. The fix stage ran repair_timing with
0.05 ns of margin, which found nothing to do on the round's figures. The third delay line's enables had a
different cause. Their net in the round is driven by ``place13378``, an ``sg13g2_buf_4``, with 12 loads, four of
them antenna diodes. The kit's Liberty has a default fanout limit of 8 and the flow's timer counts the diodes;
sign-off does not (it reports the same pins at 8 and notes that "antenna diodes count as capacitance, and not as
fanout"). So repair_design's fanout repair split the net and put an ``sg13g2_buf_1`` on the SRAM pins.

Fix stage
---------

``flow/fix.tcl`` now keeps the round's reserves (0.3, 0.2, 0.1), runs no repair_design, sizes buffers and
inverters past 0.2 pF for each unit of drive (0.24 pF in the corridor), and repairs setup by sizing with 0.5 ns in
hand before its full route. It took four tries:

.. list-table::
   :header-rows: 1

   * - try
     - stopped by
     - cause
     - change
   * - 1
     - GRT-0232 in the incremental global route, with the round's reserves
     - the stage destroyed every signal wire before the incremental route ended, so that route took all
       62,690 nets for changed ones; route-8's lower reserves had only got past this. In the same try,
       repair_design with the fanout limit lifted on the design still found 12 fanout misses, since the
       Liberty's default binds
     - the incremental global route ends first and the wires are cleared after it, as in the round;
       repair_design is taken out
   * - 2
     - RSZ-0074 in repair_timing's rebuffering: no tree from the global routes for ``_27652_``
     - rebuffering reads the nets' global routes, which the round's full route left incomplete on some nets
     - setup repair by sizing and pin swaps only
   * - 3
     - DPL-0033 at check_placement, 2 overlaps
     - setup repair sized up two fixed register flops, and the stage left fixed cells where they stood
     - resized fixed cells are legalized and fixed again, as in the round; the pass-through flops are
       dont_touch during setup repair, since the corridor's legalization fixes them first; a failed
       placement check keeps ``fix_failed.odb``

The fourth try ran through in about 42 minutes at 14 threads (03:46 to 04:29 by the chain's clock), beside another
build at a lower priority:

.. code-block:: text

   fix before: setup 0.354 ns tns 0.000 ns, hold slow/typ/fast 0.519/0.310/0.175 ns, shift hold fast 0.175 ns, slew 0 cap 5
   fix: 84 buffers and inverters upsized for their load
   repair_timing: 15 endpoints under 0.5 ns, WNS 0.354 to 0.491 ns, 7 cells sized up, 11 pin swaps
   fix: 2 resized fixed cells legalized
   fix: 31 corridor repeaters legalized with the corridor open
   fix: 62478 nets routed again
   fix: 0 route markers
   fix: antenna pass 1, 59 nets over the ratio
   fix: antenna pass 2, 2 nets over the ratio
   fix: antenna pass 3, 0 nets over the ratio
   fix after: setup 0.336 ns tns 0.000 ns, hold slow/typ/fast 0.501/0.275/0.141 ns, shift hold fast 0.141 ns, slew 1 cap 1

Its whole sign-off (``signoff run --record``) passed setup at +0.336 ns. Its slack group failed only on route-8's
setup row in ``signoff/pending``, with nothing under it. Two pins were open in electrical: the
``tx_in`` net of ``input21037`` at 310.9 fF (limit 300 fF), which the full route took from 0.154 pF to 0.311 pF
as on route-8, and ``A_DIN[11]`` of bank 6 at 0.6044 ns of slew (limit 0.5952 ns). The fix stage's log of this
try was overwritten later, when a make of a later stage started the stage again after its comments were
corrected and was stopped; the lines above are from the log as the run printed it. The database, its extraction
and its reports are that try's.

Touch stage
-----------

A further full route would move other long nets. So ``flow/touch.tcl``, a new stage on the fix stage's database,
works by sizing alone:

- Buffers and inverters past nine tenths of their capacitance limit take the next size (the round's procedure in
  ``flow/post_route.tcl``).
- The driver of every slew miss, and of every SRAM input pin within 3% of its limit, takes the next drive strength
  of its own cell.
- Only the sized cells move, and the neighbours of sized fixed cells within 40 um and five rows. Spares, the
  pass-through flops and the port buffers and repeaters in the corridor stay.
- Only the nets whose pins changed or moved are routed again, and any wire that is not orthogonal, as the respin
  routes its nets. After that come the antenna passes, jumpers if a net is still over, and fill.

It took five tries before the one that ran through:

.. list-table::
   :header-rows: 1

   * - try
     - stopped by or left
     - change
   * - 1
     - STA-0100: set_max_transition takes no pins
     - the SRAM pins' slews read from the timer (``slew_max``)
   * - 2
     - DPL-0036 on 9 of 28 register flops sized for SRAM pins within a tenth of their limit, in full rows
     - margin 3%; neighbours of the sized cells free to move within 20 um and three rows
   * - 3
     - DRT-1010 on wires at the SRAM pins all over the block
     - the stage reads the fix stage's extraction of the same database and does not extract before it routes
       (an extraction in the session rewrites the wires that the router then reads; the respin, which does
       not extract before it routes, reads the same wires)
   * - 4
     - ran through with ``input21141`` at 0.32 pF, a corridor port buffer that had moved beside an upsized one,
       and one antenna net (``input21037``'s, from 984.7 to 206.1 on Metal3 after five diode passes, against 200)
     - port buffers and repeaters in the corridor stay; jumpers after the diode passes; only sized fixed cells
       free their neighbours
   * - 5
     - DPL-0036 on one register flop
     - the window 40 um and five rows

The sixth try ran through in 424 s:

.. code-block:: text

   touch before: setup 0.336 ns, hold slow/typ/fast 0.501/0.275/0.141 ns, shift hold fast 0.141 ns, slew 1 cap 1
   touch: 8 buffers and inverters upsized for their load
   touch: 1 slew misses, 3 SRAM pins near their limit
   touch: 12 cells sized
   touch: 65 fixed cells free to move
   touch: 109 nets routed again
   touch: 0 route markers
   touch: antenna pass 1, 1 nets over the ratio
   touch: antenna pass 2, 0 nets over the ratio
   touch after: setup 0.344 ns, hold slow/typ/fast 0.503/0.275/0.141 ns, shift hold fast 0.141 ns, slew 0 cap 0
   touch: 0 antenna nets, 0 route markers

The jumper step did not run on this try, since the diodes took the last net under the ratio.

Sign-off
--------

The own checks on the final database: the floorplan check passes with the corridor clean, the spare check fails
only on its listed item (the two-port centre bands, 131.2 um), the scan shift passes on all eight chains, and the
four-state simulation passes. The whole sign-off of the base (``signoff run signoff/iqc_engine.toml -j 8``,
build/signoff/iqc_engine, DRC 1,478 s of it beside the respin's checks) read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna, routing, drc, lvs, ir, power, gatesim, rtl, mutants, coverage, bench, record and the rest
   SIGNOFF PASS iqc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.344 ns at the slow corner, +1.762 ns typical and +2.429 ns fast; hold +0.404, +0.209 and +0.098 ns in
both modes; the mean ``clk`` arrival 2.224, 1.404 and 0.945 ns, port skew 0.224 ns; clock pins 66.5 ps at most at
the typical corner; IR drop 0.57% (6.9 mV) at 86.4 mW; 65,694 placed cells, 1,000,288 um² of cells, 61.6%
utilization. The record check compared the run with the figures that the sign-off of the fix stage's database
had written to ``runs/signoff.csv`` and passed.

The worst path is on bank control at the channel mouths again, through weak drivers on long nets, now inside its
margin:

.. code-block:: text

   Startpoint: u_measure_path.measure_banks.write_valid_reg
   Endpoint: u_measure_path.measure_banks.macro_ren[3]_reg
        2   81.1849    1.0444    0.9775    3.8905 ^ _61842_/Y (sg13g2_nor2b_1)
        3   83.8932    0.4355    0.4917    7.0644 v place10253/X (sg13g2_buf_1)
        1  146.1141    2.1866    1.8881    8.9525 ^ _64477_/Y (sg13g2_o21ai_1)
        1   11.2761    0.1321    0.5428    9.4953 ^ place10213/X (sg13g2_buf_1)
                                           0.3437   slack (MET)

The respin (``FLOW_THREADS=14 make respin-checks``) connected 28 spare cells (27 in 5 clusters for the flags, a tie-high cell for the rounding) and rerouted 63 nets,
with no wire that is not orthogonal and no antenna violation on them; 161,420 cells, none added, moved or resized.
The carry-in has +1.775 ns at the slow corner and +5.549 ns at the fast one without case analysis; the flags' set
paths +3.752 ns and read paths +0.340 ns at the slow corner, hold +0.264 and +0.247 ns at the fast one.
Equivalence, the base-layer XOR (no layer differs, and four layers differ on the GDS with one cell moved, as
they must), the scan shift and the hand-off views pass; the spare check fails on its two listed items. The
respin's whole sign-off (``signoff run signoff/iqc_engine_respin.toml -j 6 --record``) read:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  slack, electrical, clocks, antenna, equiv, drc, lvs and the rest
   SIGNOFF PASS iqc_engine_respin: 30 passed; not applicable: rebuilt, levels, faults, record

Both configurations then ran with ``--release`` (``signoff run ... --release -j 6``, each in its own folder, side
by side):

.. code-block:: text

   SIGNOFF PASS iqc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iqc_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Their report.json files read ``release: true``. The respin's setup is +0.344 ns and its hold +0.098 ns, as the
base's. ``make record`` then wrote the figures of both release runs to ``runs/signoff.csv``. Release 1.0 is the
base and the respin of this run.

Reproducibility
---------------

A clone of commit 56a00d8 in its own build folder rebuilt synthesis through the post-route round with
``FLOW_THREADS=14 make eco``, at a lower priority beside these runs. Its netlist is byte for byte the same as that of
route-8's build, and its round printed the same lines:

.. code-block:: text

   eco 0: setup 0.344 ns tns 0.000 ns, hold slow/typ/fast 0.079/0.010/-0.030 ns, shift hold fast -0.030 ns, slew 1 cap 5, antenna nets 94
   eco 1: setup 0.354 ns tns 0.000 ns, hold slow/typ/fast 0.519/0.310/0.175 ns, shift hold fast 0.175 ns, slew 0 cap 5, antenna nets 2, 51250 nets rerouted, 0 route markers, 3860 s

``make signoff`` in a fresh clone
---------------------------------

The same clone then took the fix and touch stages with ``FLOW_THREADS=14 make touch`` at 30e9393, whose fix stage
printed the same lines as route-9's (``fix after: setup 0.336 ns ...``) and whose touch stage the same
``touch after`` line. At commit 4588edd, ``FLOW_THREADS=14 make signoff`` in the clone kept every stage through
the touch stage (their inputs' content is that of 4588edd) and ran the rest: the final database, GDS and hand-off
views, the own checks, the base's whole sign-off, the respin and its checks, and the respin's whole sign-off.

.. code-block:: text

   final-floorplan-check: PASS
   final-spares-check: OPEN, every failure is listed in signoff/pending (two-port-centre)
   SCAN SHIFT PASS: 8 chains, 1046 cycles
   SIGNOFF PASS iqc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   respin: 63 nets rerouted
   carry-in: _38501_, slack 1.775 ns at the slow corner, no case analysis
   equivalence: PASS
   XOR PASS: 0 layers differ
   respin-spares-check: OPEN, every failure is listed in signoff/pending (flops, two-port-centre)
   SIGNOFF PASS iqc_engine_respin: 31 passed; not applicable: rebuilt, levels, faults
   real    52m50.253s

Both record checks passed against ``runs/signoff.csv`` of 4588edd.

Its netlist and DEF are byte for byte those of route-9's build, and ``strmcmp`` finds no difference between the
two GDS files. The 91 figures of its base sign-off and the 96 of its respin sign-off, run times aside, equal those of route-9's
release runs.

Clock tree on extraction
------------------------

After the release, ``make final-clock-report`` (commit e9e590e) ran ``flow/clock_report.tcl`` on route-9's final
database with sign-off's extraction at each corner, where the tree had only been measured on placement estimates:

.. code-block:: text

   clock report: final database, slow corner, extracted parasitics (slow_1p08V_125C.spef)
   clk: 6222 registers, insertion delay min 2.007 mean 2.223 max 2.524 ns (latest u_measure_path.line[2].delay_line.read_data[19]_reg/CLK)
   FAIL insertion: clk insertion delay 2.524 ns over 2.500 at the slow corner (u_measure_path.line[2].delay_line.read_data[19]_reg/CLK), 13 registers over
   reg_clk: 97 registers, insertion delay min 2.320 mean 2.335 max 2.359 ns, mean +0.112 ns from clk's
   rx     128 port registers at  788, 585 um: min 2.119 mean 2.249 max 2.447 ns, worst +0.224 from the mean (u_measure_path.ingest.write_data[94]_reg), 0 over 0.25
   clock-pin slew: worst 68.5 ps (u_loop_sequencer.residual[52]_reg/CLK), 0 pins over 150 ps    (typical)
   clk: 6222 registers, insertion delay min 0.858 mean 0.944 max 1.064 ns                          (fast)

The 13 registers are read registers of delay lines 2 and 3 and the two flops of ``spare_58``, at the delay lines'
pin channel, on leaf buffers 26, 27, 28 and 32. Those leaves hang on ``clkbuf_7_20__f_clk_root_regs``, which stands at
the core's west edge (46, 293 um), about 300 um from them (312 fF on its net). The leaf buffer of the latest register
takes 0.348 ns from that buffer's output. The tree's database read 2.441 ns on placement estimates. The miss is
24 ps against the specification's 2.5 ns, which bounds the derates' cost on unshared clock paths. Setup and hold
pass at sign-off with it, and it stands in ``signoff/pending`` as ``final-clock-report/insertion``. Mending it means
placing that branch buffer between its driver and its leaves in the tree stage, and every later stage then runs
again. This was not done in this run.

Open in the flow
----------------

- The fix stage's full route can still double the load of a long bus net. The touch stage mends what is left,
  and it reroutes only the nets that it changes.
- The fix stage's load-based sizing is its own procedure, beside the round's in ``flow/post_route.tcl``, with
  other margins. One procedure with the margin as an argument belongs in ``flow/post_route.tcl``, which reruns
  the round.
- The touch stage's jumper step has not run on a net yet.
- ``duplicates --change`` finds two repeats that the touch stage added: its release of the dont_touch nets around
  the antenna passes repeats the fix stage's, and its record of each net's pins repeats the round's
  ``net_signatures``. Both belong in ``flow/post_route.tcl``, which reruns the round (about 35 minutes) and was
  left as it stands in this run.
