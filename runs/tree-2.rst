tree-2: a buffer behind the clock gate whose branch root is split
==================================================================

Route-11's final clock report (``make final-clock-report``, sign-off's slow extraction) found 16 registers over the
specification's 2.5 ns insertion target, the latest ``u_measure_path.measure_banks.bank_data[160]_reg`` at 2.504 ns.
This run finds the cause on route-11's databases and tries the fix at the tree stage.

Cause
-----

``report_checks -format full_clock_expanded`` into ``bank_data[160]_reg/D`` on route-11's final database with the
slow SPEF of its sign-off (capture clock, from the clk port; times in ns):

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
        2  0.208  0.174  0.179   8.874 ^ clkbuf_1_1_0_clk_root/X (sg13g2_buf_8)
        4  0.313  0.258  0.353   9.226 ^ clkbuf_leaf_0_clk_root/X (sg13g2_buf_8)
        1  0.005  0.039  0.244   9.470 ^ gate_leaf_6/X (sg13g2_buf_8)
        4  0.098  0.619  0.522   9.992 ^ u_measure_path.measure_banks.chain[2].bank_gate.gate/GCLK (sg13g2_slgcp_1)
        8  0.159  0.104  0.308  10.301 ^ clkbuf_0_u_measure_path.measure_banks.chain[2].bank_gate.gated_clk/X (sg13g2_buf_16)
        4  0.034  0.038  0.170  10.471 ^ clkbuf_5_11__f_u_measure_path.measure_banks.chain[2].bank_gate.gated_clk/X (sg13g2_buf_16)
                          0.003  10.474 ^ u_measure_path.measure_banks.bank_data[160]_reg/CLK (sg13g2_sdfrbpq_2)

Of the 17 clock gates, 16 drive one ``sg13g2_buf_16`` at 0.13 to 0.15 ns of slew. ``chain[2].bank_gate`` drives
four: the tree builder left its branch root with 32 loads, and the tree stage's fanout step split them among three
copies of the root buffer on the same input net, which is the gate's output. The gate, an ``sg13g2_slgcp_1``, then
drives 98 fF at 0.62 ns of slew (0.85 ns on placement estimates) and takes 0.52 ns against about 0.19 ns at the
other gates.

Change
------

In ``flow/cts.tcl``, where the net that feeds a split root is driven by anything other than a buffer, a buffer of
the root's master (``sg13g2_buf_16``) beside that driver drives the root and its copies. The step prints each such
buffer; on route-11's placement it added one, ``clkbuf_0_u_measure_path.measure_banks.chain[2].bank_gate.gated_clk_feed``.

Trial
-----

Route-11's placed database (its ``place.odb``, flow ed52215), then ``flow/cts.tcl`` and ``flow/repair.tcl`` of
commit 9e856bb at ``FLOW_THREADS=6`` in a scratch build folder, then ``flow/clock_report.tcl`` at each corner on
placement parasitics. The "before" column is the same report on route-11's own ``cts.odb``. Nothing in this run was
routed or extracted.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage, placement parasitics
     - route-11
     - tree-2
   * - clk insertion min / mean / max, slow (ns)
     - 2.007 / 2.235 / 2.582
     - 2.007 / 2.225 / 2.380
   * - registers over 2.5 ns, slow
     - 150 (latest ``bank_data[184]_reg``)
     - 0 (latest ``macro_men[3]_reg``)
   * - clk insertion max, typical / fast (ns)
     - 1.603 / 1.034
     - 1.471 / 0.963
   * - worst clock-pin slew, typical (ps)
     - 114.1 (``u_fit_unit.u_clock_gate.gate/CLK``)
     - 114.1 (the same pin)
   * - port registers, worst offset from the mean, slow (ns)
     - -0.083 (scan)
     - +0.077 (scan)
   * - buffers ahead of clock gates
     - 12
     - 13
   * - SRAM input hold, worst, fast (ns)
     - +0.110
     - +0.110

Route-11's tree stage already read 150 registers over 2.5 ns on the estimate, where extraction then read 16: the
estimate is about 80 ps pessimistic on this branch. The trial's latest register is 0.12 ns inside the target on the
estimate.

The global-route stage of commit 9e856bb then ran on the trial's ``cts.odb`` (``flow/groute.tcl``, 6 threads, 247 s).
Its corridor clearing after the antenna diodes, which is new in that commit, moved 35 cells out of the corridor
inside an incremental route. The merged estimate read setup +0.059 ns and hold -0.069 ns (route-11: +0.076 and
-0.068 ns); hold is repaired after routing.

Result
------

Run route-12, the fresh-clone release run with this change, read the latest clk register at 2.387 ns at the slow
corner on sign-off's extraction (``spare_2_flop_0``, mean 2.141 ns), none over 2.5 ns, and ``make
final-clock-report`` passed at every corner.
