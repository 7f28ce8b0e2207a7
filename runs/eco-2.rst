Eco-2: one optimization stage, one ECO stage, hold repaired after the last full route
=====================================================================================

Release 1.0 (route-9) ran three stages after detailed routing. The post-route round sized buffers, repaired
slew, capacitance, setup and hold with 0.25 ns in hand, and routed every signal net again. The fix stage sized
for load, repaired setup and hold and routed every signal net again, and the touch stage sized the last electrical
misses with only the changed nets routed again. The hold margin of 0.25 ns existed because the round's full route
moved hold (run record eco-1), and the round inserted 5,868 hold buffers for it.

Stages
------

The post-route work is now two stages on route.odb, both in ``flow/post_route.tcl`` for what they share.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - repairs
     - routes
   * - ``optimize`` (``flow/optimize.tcl``)
     - route.odb, extracted in the session
     - buffers and inverters past 0.2 pF a unit of drive (0.24 pF for port buffers and corridor repeaters),
       repair_design with 20% slew and capacitance margin, setup with 0.5 ns margin; no hold repair
     - every signal net, then the antenna passes; saves optimize.odb, then extracts ``optimize_1_*.spef``
   * - ``eco`` (``flow/eco.tcl``)
     - optimize.odb and ``optimize_1_*.spef``, no extraction before routing
     - capacitance past 0.27 pF a unit (0.2 pF for port buffers and corridor repeaters), slew drivers sized until
       the pin is under 97% of its limit, setup with 0.05 ns by sizing and pin swaps, hold with 0.02 ns at the
       three corners in func mode and with the register port crossings of shift mode
     - only the nets whose pins changed or moved and any wire that is not orthogonal, then the antenna passes;
       saves eco.odb, extracts and writes ``eco_figures.txt``

``final`` reads eco.odb. The fix and touch stages and their files are removed. Spares stay dont_touch and are
given back their masters after hold repair, the corridor is blocked for every legalization with its repeaters
legalized first, and the rounding carry-in path is held a nanosecond short during repair, as before. Each
procedure (capacitance rows, load sizing, legalization of changed cells, net signatures, antenna passes with
jumpers, figures, reports) is written once.

Port budgets and the stage's hold against sign-off's
-----------------------------------------------------

The first measurement of A1 showed the post-route stages optimistic at every corner. Route-9's touch stage read hold
+0.503/+0.275/+0.141 ns (slow/typical/fast) where sign-off read +0.404/+0.209/+0.098 ns. Sign-off's worst hold path is
a port path, ``rx_data[79]`` to ``u_measure_path.ingest.write_data[79]_reg``. Its input delay counts from the
reference register that ``at_mean_arrival`` picks when the constraints are read, and the post-route stages read them
before any parasitics, so that register was picked on unextracted clock arrivals. Route-9's final database, timed on
sign-off's SPEF in the flow's session, gave:

.. list-table::
   :header-rows: 1

   * - order
     - hold slow
     - hold typical
     - hold fast
     - reference register for ``clk``
   * - constraints, then SPEF (route-9's stages)
     - +0.5035
     - +0.2754
     - +0.1410
     - ``measure_banks.bank_data[238]_reg``
   * - SPEF, then constraints
     - +0.4043
     - +0.2093
     - +0.0994
     - ``lane[0].sdft_lane.result_sums[26]_reg``
   * - sign-off
     - +0.4040
     - +0.2094
     - +0.0983
     - one for each corner

Both stages now read their parasitics before the constraints. On the ECO stage's result the stage and sign-off
agree within 0.5 ps (table below), so the hold margin no longer has to cover the timer. The ECO stage's route
changes only the new cells' nets, which add wire to the paths that hold repair lengthened, and the clock leaves of
fixed flops that move beside a resized one. The margin is 0.02 ns for those, and the stage's fast hold went from
at least +0.020 ns at repair to +0.030 ns routed.

Run
---

Both stages ran on route-9's route.odb in this build folder with ``FLOW_THREADS=7``. ``make optimize`` ran the
stage at commit fd87d84, whose stages still read the constraints first. The ECO stage ran on its database with
``make -o optimize eco`` and ``make -o optimize final`` at 00fcd8b, so that the optimization was not run again for
the change of order.

.. code-block:: text

   optimize before: setup 0.344 ns tns 0.000 ns, hold slow/typ/fast 0.079/0.010/-0.030 ns, shift 0.079/0.010/-0.030 ns, slew 1 cap 5, antenna nets 94, hold cells 17 (278 um2)
   optimize: 114 buffers and inverters upsized for their load
   [INFO RSZ-0038] Inserted 18 buffers in 95 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.   (WNS 0.322 to 0.478 ns, 4 resized, 6 pin swaps)
   optimize: 56492 nets routed again
   optimize_drc: 0 route markers
   optimize: antenna pass 1, 90 nets over the ratio  ... pass 5, 1 nets over the ratio
   optimize after: setup 0.428 ns tns 0.000 ns, hold slow/typ/fast 0.080/0.010/-0.031 ns, shift 0.080/0.010/-0.031 ns, slew 3 cap 4, antenna nets 1, hold cells 17 (278 um2)

   eco before: 7 hold endpoints under 0.020 ns: sram 0, scan 2, port 5, crossing 0, register 0
   eco: 84 buffers and inverters upsized for their load
   eco: wire23682 sg13g2_buf_1 to sg13g2_buf_4 for slew, 81% of the limit
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 514 cells legalized (82 corridor repeaters with the corridor open), 108 fixed cells moved, 54067 held
   eco_drc: 0 route markers
   eco: antenna pass 2, 0 nets over the ratio
   eco after: setup 0.428 ns tns 0.000 ns, hold slow/typ/fast 0.193/0.095/0.030 ns, shift 0.193/0.095/0.030 ns, slew 0 cap 0, antenna nets 0, hold cells 24 (392 um2)

Full route and the ECO route are both free of router markers. ``signoff run signoff/iqc_engine.toml --only timing
--out build/signoff/post-timing-2`` on the resulting final.odb passed electrical, parasitics, corners, slack, clocks,
constrained, exceptions and sdc (SIGNOFF PARTIAL, the other groups not run).

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (sign-off)
     - eco-2, the stage's own
     - eco-2 (sign-off, timing only)
   * - setup, slow
     - +0.344 ns
     - +0.428 ns
     - +0.4275 ns
   * - hold slow, typical, fast (func)
     - +0.404, +0.209, +0.098 ns
     - +0.193, +0.095, +0.030 ns
     - +0.1928, +0.0953, +0.0296 ns
   * - hold slow, typical, fast (shift)
     - +0.404, +0.209, +0.098 ns
     - +0.193, +0.095, +0.030 ns
     - +0.1929, +0.0952, +0.0296 ns
   * - slew, capacitance misses
     - none
     - none
     - none
   * - mean ``clk`` arrival slow, port skew
     - 2.224 ns, 0.224 ns
     -
     - 2.199 ns, 0.256 ns
   * - standard cell area
     - 1,000,288 um²
     - 903,872 um² (design area less the macros' 1,026,636)
     - 903,872 um² (whole run below)

A whole ``signoff run signoff/iqc_engine.toml`` of the same final.odb was also found in this build folder
(``build/signoff/iqc_engine``), with the GDS not made again from it. Placement, routing, antenna,
equivalence, gate-level simulation, power, IR drop and every timing group passed. DRC and LVS failed on the stale
GDS (393,635 shapes of the database missing from it), the lock because this branch does not hold the locked limits file, and the record check
on the cell area (903,872 against route-9's 1,000,288 um²). It read 84.4 mW (route-9 86.4 mW), of which clock
22.4, sequential 26.0, combinational 12.5 and macros 23.5 mW.

Hold
----

Endpoints are counted once each, at their worst corner and mode, by ``hold_endpoint_groups`` in
``flow/post_route.tcl``. Route-9's count is taken on route.odb with the round's own extraction, read before the
constraints as both stages now do. The round's repair_timing, with the constraints read first, had found 6,782
endpoints in func mode and 80 in shift mode.

.. list-table::
   :header-rows: 1

   * - hold endpoints
     - route-9, under 0.25 ns
     - route.odb, under 0.02 ns
     - eco-2, under 0.02 ns
   * - SRAM inputs
     - 37
     - 0
     - 0
   * - scan data inputs and scan ports
     - 5,309
     - 1
     - 2
   * - port registers
     - 182
     - 5
     - 5
   * - register port crossings (shift)
     - 79
     - 0
     - 0
   * - register to register
     - 1,313
     - 0
     - 0
   * - total
     - 6,920
     - 6
     - 7

.. list-table::
   :header-rows: 1

   * - hold cells
     - route-9 final
     - eco-2 final
   * - from the global-route stage
     - 17
     - 17
   * - from the post-route stages
     - 5,868
     - 7
   * - total, area
     - 5,885, 96,100 um²
     - 24, 392 um²

Most of route-9's hold cells sat on scan data inputs, where a quarter nanosecond of margin met paths of one flop's
clock-to-output.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stages
     - threads
     - wall time
   * - route-9: round, fix stage, touch stage
     - 14
     - 3,977 + 3,660 + 424 s (2 h 14 min)
   * - eco-2: optimize, eco
     - 7
     - 2,841 + 651 s (58 min)

The optimization's full route took about 24 minutes of it, and most of the rest went to its five antenna passes
and the jumper step. The ECO stage's route of the changed nets took about 3 minutes.

Failed or unchecked
-------------------

- The optimization's run printed its figures and then stopped with ``invalid command name "ge_reports"``, since its
  script was edited while the session was reading it. Its database and extraction had been written, but the stage
  wrote no stamp and no reports. The same code with the parasitics read first has not run; the lead's rebuild runs
  it.
- The optimization left one antenna net after five diode passes and the jumper step (``net9436``, a scan input of
  ``u_tx_stage.tx_out[212]_reg``, 237.3 on Metal2 against 200). The ECO stage's antenna passes cleared it on its
  first run (fifth pass) and on its second.
- The ECO stage's first try stopped in ``getProperty`` (signal 11): the census read shift mode's paths after
  the exceptions were put back, which freed them. It now reads them first.
- The ECO stage's first run (the code of commit c8f9f1e) left two SRAM pins over their slew limit and one port
  buffer over its capacitance. ``wire23682`` and ``wire23683``, sg13g2_buf_1 wire buffers from the optimization's
  repair_design about 880 um from the coefficient SRAM's ``A_WEN`` and ``A_DIN[10]``, were sized once (0.66 and
  0.88 ns against 0.5952). ``input21226`` went from 0.227 to 0.305 pF without a change of its own, from the
  rerouted bus nets beside it. Sign-off's timing groups read the same three pins, and the second run above has
  none. Hold and setup were the same in both runs.
- The optimization's setup repair stopped at +0.478 ns on ``macro_ren[3]`` of its 0.5 ns margin.
- Not run: GDS and hand-off views from the new database, so DRC and LVS are unchecked, the respin on the new
  database, and the own checks (floorplan, spares, scan shift). The flow's timer still counts antenna diodes against the fanout limit of 8
  (``place13325`` at 17), which sign-off does not.
- The count of rerouted nets in the ECO stage's log (119) left out nets whose wires were already gone. The stage
  now counts them too, a change made after this run.
