cts-2: the clock tree from the floorplan
========================================

The clock-tree stage of route-3 left the tree to the builder, started from the ``clk`` pin on the west edge with a
buffer every 100 um. Registers sat 14 to 18 buffers deep, 2.9 to 3.6 ns at the slow corner by the flow's estimates
(2.4 to 3.8 ns as reported at route-3), and the receive registers in the delay-line channels arrived up to 0.33 ns
after the mean, which sign-off's extraction made 0.91 ns. Four ``sg13g2_dlygate4sd3_1`` ahead of the ``reg_clk``
tree matched the two clocks' mean arrivals at the slow corner only, and stood beside the ``reg_clk`` pin in the
corridor.

The stage (``flow/cts.tcl``) now builds the tree from the floorplan. A ``sg13g2_buf_16`` at the ``clk`` pin drives a
trunk that runs east through the gap between the delay-line pairs and north towards the centre of the sinks (747,
1,123 um), a buffer every 400 um, and a second buffer beside it that feeds the SRAM groups as before. The builder
makes the tree below the trunk and below each of the 11 clock gates, which stand at the centre of their registers,
with ``sg13g2_buf_8`` every 200 um (buffers 400 um apart left roots with 16 and 32 loads, and 100 um gave 3.0 ns).
Roots with more than eight loads are split among copies of their buffer. Gated branches more than 60 ps ahead of the
free registers get 24 ``sg13g2_buf_2`` ahead of their gates, and two port registers a buffer on their leaf. Eighteen
``sg13g2_buf_2`` ahead of the ``reg_clk`` tree, west of the corridor, take the place of the delay cells. Spare cells
are dont_touch from the tree on.

``flow/clock_report.tcl`` (``make clock-report``) measures the tree at one corner a session and fails on a missed
target of the specification. On the cts database of route-3 it fails, as it should:

.. code-block:: text

   clk: 6222 registers, insertion delay min 2.885 mean 3.090 max 3.552 ns
   FAIL clk insertion delay 3.552 ns over 2.500 at the slow corner
   rx     128 port registers at  406, 995 um: min 2.986 mean 3.126 max 3.423 ns, worst +0.334 from the mean (u_measure_path.ingest.write_data[34]_reg), 7 over 0.25
   FAIL rx: 7 port registers more than 0.25 ns from the mean clock arrival

and on that of cts-2 it passes at all three corners:

.. code-block:: text

   clk: 6222 registers, insertion delay min 2.084 mean 2.256 max 2.448 ns
   reg_clk: 97 registers, insertion delay min 2.359 mean 2.375 max 2.397 ns, mean +0.119 ns from clk's
   rx     128 port registers at  406, 995 um: min 2.145 mean 2.268 max 2.374 ns, worst +0.118 from the mean (u_measure_path.ingest.write_data[40]_reg), 0 over 0.25
   SRAM: 17 clock pins at 0.840 to 1.327 ns, 0.929 to 1.415 ns before the mean register
   clock-pin slew: worst 162.6 ps (u_fit_unit.u_clock_gate.gate/CLK), 2 pins over 150 ps
   clock report: every target met

Both columns come from the cts databases, placement parasitics, one corner loaded:

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (19e3744)
     - cts-2
   * - insertion delay min / mean / max, slow (ns)
     - 2.885 / 3.090 / 3.552
     - 2.084 / 2.256 / 2.448
   * - insertion delay min / mean / max, typical (ns)
     - 2.154 / 2.279 / 2.693
     - 1.421 / 1.535 / 1.712
   * - insertion delay min / mean / max, fast (ns)
     - 1.724 / 1.819 / 2.206
     - 1.027 / 1.118 / 1.278
   * - worst port register from the mean, slow / typical / fast (ns)
     - +0.334 / +0.296 / +0.276 (rx)
     - +0.135 / +0.121 / +0.118 (scan)
   * - rx, coef, tone, tx, scan at the slow corner (ns)
     - +0.334, -0.068, +0.061, +0.084, +0.169
     - +0.118, -0.095, -0.045, +0.048, +0.135
   * - clock-pin slew, typical (ps)
     - 101.8
     - 124.7
   * - SRAM clock before the mean register, slow / fast (ns)
     - 1.56 to 2.32 / 0.73 to 1.35
     - 0.93 to 1.42 / 0.25 to 0.64
   * - ``reg_clk`` mean from ``clk``'s, slow / typical / fast (ns)
     - -0.109 / -0.387 / -0.523
     - +0.119 / -0.032 / -0.093
   * - setup WNS after repair (ns)
     - -0.013
     - -0.008
   * - hold before repair: endpoints, WNS (ns)
     - 436, -0.425
     - 260, -0.164
   * - hold buffers, hold WNS after repair (ns)
     - 443, +0.029
     - 258, +0.030
   * - design area (um2)
     - 1,953,683 (59%)
     - 1,919,771 (58%)

The smaller SRAM lead costs the banks their input hold at the fast corner: 163 bank input pins missed it by up to
0.114 ns on the clock-tree database, and the stage's hold repair mended them with delay cells on the data paths. The
read registers keep 1.745 ns of setup and the registered inputs 2.228 ns at the slow corner.

Scan paths into SCD pins missing hold before repair, clock-tree databases, placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - route-3
     - cts-2
   * - slow
     - 5, worst -0.087 ns
     - 1, worst -0.050 ns
   * - fast
     - 303, worst -0.236 ns
     - 18, worst -0.164 ns

The hold repair of the cts stage stopped with RSZ-3009 once the spare flops were dont_touch, on the scan input that
feeds ``spare_109_flop_1``. ``flow/hold.tcl`` releases the spare flops for hold repair alone and stops the stage if
one of them changed cell or place. Its hold cells on ``scan_in`` landed in the corridor, five cells that
``scripts/check_floorplan.py`` flagged on the cts database, so the stage now clears the corridor after legalization
as the place stage does (12 cells moved), and the check passes there. ``scripts/check_spares.py`` wanted every
spare flop free of dont_touch. It now wants that only before the tree and dont_touch after it, and fails on the cts
database of route-3 (``spare_0_flop_0 is not dont_touch after the clock tree``) and passes on that of cts-2.

``make groute`` on the cts-2 database (4 threads, 336 s) found no overflow (29.74% usage). Before its repair, with
global-route parasitics, setup read -3.383 ns (TNS -135.9 ns, 212 endpoints) and hold -0.930 ns, where route-3's
stage read -4.931 ns (TNS -207.7 ns, 293 endpoints) and -1.569 ns. After repair, on placement estimates as the stage
reports, setup is -0.269 ns (TNS -0.539 ns, three endpoints) and hold +0.030 ns, against -0.055 ns and +0.026 ns in
route-3. The three endpoints are lane ``diff_q`` registers fed by the delay-line read registers:

.. code-block:: text

   Startpoint: u_measure_path.line[1].delay_line.read_data[2]_reg
   Endpoint: u_measure_path.lane[1].sdft_lane.diff_q[16]_reg
      0.001    2.424 ^ u_measure_path.line[1].delay_line.read_data[2]_reg/CLK (sg13g2_sdfrbpq_1)
      0.013   10.118 ^ u_measure_path.lane[1].sdft_lane.diff_q[16]_reg/CLK (sg13g2_sdfrbpq_1)
     -0.269   slack (VIOLATED)

The read register at the far end of its channel is clocked 0.44 ns after the lane register that captures its word.
Its own input, the SRAM read, keeps 1.745 ns, so a leaf of its own earlier in the tree would move that margin to the
lane paths. That was not tried.

Not checked: sign-off's extraction of this tree, the routed skew, and shift-mode hold, which the flow does not time.
The ``reg_clk`` offsets of about 0.1 ns leave shift-mode hold between the two domains to the paths' own delay.
