tree-1: clock buffers by load, branch buffers at their leaves
==============================================================

Release 1.0 (route-9) left the register tree to the builder with ``sg13g2_buf_8`` as its only buffer, so every
leaf was an eight-times buffer whatever its load, and the builder added 639 dummy loads (``clkload*``, inverters and
``sg13g2_buf_8``) to even out the capacitance of sibling branches. Sign-off read 11.0 mW in the 985 leaf buffers and
9.2 mW in the levels above. On extraction 13 registers of delay lines 2 and 3 arrived up to 2.524 ns, against the
2.5 ns target, behind ``clkbuf_7_20__f_clk_root_regs``.

Every run below started from route-9's placed database and ran ``make clock-tree cts`` and ``make clock-report``.
All figures rest on placement parasitics. No run was routed or extracted.

Cause
-----

The builder places each branch point of its H-tree at the geometric position the topology asks for. Where that
point falls on a macro, legalization moves the buffer to the nearest rows, which for the south half of the free tree
is the gap between the delay-line pairs at y = 586 to 593 um. On route-9's tree 26 of the 128 last-level branch
buffers of the free tree (``clkbuf_7_*__f_clk_root_regs``) stood more than 150 um from the centre of their leaf
buffers:

.. code-block:: text

   name                          master        loads  to centre (um)  farthest load (um)  at        centre of loads
   clkbuf_7_20__f_clk_root_regs  sg13g2_buf_16  5      575             661                 92,586    450,802
   clkbuf_7_0__f_clk_root_regs   sg13g2_buf_16  5      548             822                 347,586   306,79
   clkbuf_7_6__f_clk_root_regs   sg13g2_buf_16  4      548             619                 359,586   113,284

Each such buffer drives a star of long wires to its leaves, and the placement estimate reads those wires lighter
than extraction does (2.441 ns against 2.524 ns for the latest register).

The leaves were ``sg13g2_buf_8`` because the builder was given nothing else. A leaf drives at most eight clock pins
(about 25 fF) and 50 um of wire, which an ``sg13g2_buf_4`` drives at about 100 ps of slew at the typical corner. An
``sg13g2_buf_4`` leaf is about 0.12 ns slower at the slow corner, and route-9's tree had only 59 ps between its
latest register and the 2.5 ns target on the estimate.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change from route-9
     - insertion min / mean / max, slow (ns)
     - worst clock-pin slew, typical (ps)
     - outcome
   * - A
     - all tree buffers moved to the centre of their loads, leaves from ``sg13g2_buf_2`` and branches from
       ``sg13g2_buf_4`` upwards by slew
     - 2.944 / 3.283 / 3.528
     - 196.3 (4 pins over 150)
     - rejected: weak branch buffers add about 1 ns over ten levels
   * - B
     - A without dummy loads
     - 2.942 / 3.250 / 3.531
     - 196.3
     - dummy loads change the latest register by 3 ps
   * - C
     - all moved, every leaf ``sg13g2_buf_4`` unless its slew is over 0.16 ns slow, branches as built
     - 2.150 / 2.411 / 2.682
     - 105.5
     - rejected: 1,125 registers over 2.5 ns
   * - D
     - C without dummy loads
     - 2.146 / 2.403 / 2.677
     - 105.4
     - port registers within 3 ps of C
   * - E
     - all branch buffers moved, no resizing
     - 2.154 / 2.367 / 2.609
     - 66.3
     - rejected: moving the upper levels and the gated trees lengthened the nets that feed them (lane 0)
   * - F
     - E without dummy loads, leaves whose latest register arrives by 2.27 ns as ``sg13g2_buf_4``
     - 2.150 / 2.365 / 2.604
     - 71.7
     - rejected as E
   * - G (tree-1)
     - F with only the free tree's last-level branch buffers moved
     - 2.058 / 2.287 / 2.424
     - 71.7
     - kept

Fix
---

``flow/cts.tcl`` now builds the tree without dummy loads (``-dont_use_dummy_load``). After the builder and the
existing leaf and gate buffers, each last-level branch buffer of the free tree that drives two or more leaf buffers
and stands more than 100 um from their centre moves to that centre, or to the leaf nearest to it where the centre
lies on a macro or its halo. 36 buffers moved, and none of the 128 is now more than 150 um from the centre of its
leaves. ``clkbuf_7_20__f_clk_root_regs`` stands at (437, 843) um, 51 um from that centre, and the long wire is now
the single net from its parent. Then every leaf ``sg13g2_buf_8`` whose latest register arrives by 2.27 ns at the
slow corner, and which drives no clock gate, becomes ``sg13g2_buf_4`` if the slew at its pins stays within 0.16 ns
at the slow corner. 245 leaves were resized. The gate balancing, port-register, SRAM and ``reg_clk`` steps follow
unchanged. Rerunning ``make clock-tree`` on the committed flow at ``FLOW_THREADS=4`` gave a byte-identical
``clock_tree.odb``, so the cts stage kept its database.

Results
-------

Tree cells are every buffer and inverter that drives a clock net, and the dummy loads. Power is OpenSTA's
``report_power`` of those cells at the typical corner on placement parasitics, with the clocks' own activity and
every clock gate open. It is an estimate and an upper bound, since in the bench's workload the gated trees are idle
part of the time. Sign-off's figures for route-9 (20.2 mW) come from that workload.

.. list-table::
   :header-rows: 1

   * - quantity (cts stage)
     - route-9
     - tree-1
   * - ``sg13g2_buf_16``
     - 339
     - 339
   * - ``sg13g2_buf_8``
     - 1,209
     - 964
   * - ``sg13g2_buf_4``
     - 0
     - 245
   * - ``sg13g2_buf_2``
     - 46
     - 44
   * - dummy loads
     - 639 (182 ``inv_1``, 109 ``inv_2``, 208 ``inv_4``, 4 ``inv_8``, 136 ``buf_8``)
     - 0
   * - tree area (um²)
     - 51,638 (7,327 of it dummy loads)
     - 42,070
   * - tree power, estimate (mW)
     - 29.71 (leaves 16.18, dummy loads 1.51)
     - 26.10 (leaves 14.57)
   * - insertion min / mean / max, slow (ns)
     - 2.095 / 2.292 / 2.441
     - 2.058 / 2.287 / 2.424
   * - insertion min / mean / max, typical (ns)
     - 1.298 / 1.422 / 1.504
     - 1.284 / 1.418 / 1.501
   * - insertion min / mean / max, fast (ns)
     - 0.858 / 0.936 / 0.995
     - 0.845 / 0.933 / 0.997
   * - skew of the register arrivals, slow (ns)
     - 0.346
     - 0.366
   * - worst port register from the mean, slow (ns)
     - +0.124 (rx)
     - +0.126 (rx)
   * - worst clock-pin slew, typical (ps)
     - 66.3
     - 71.7
   * - ``reg_clk`` mean from ``clk``'s, slow / fast (ns)
     - +0.014 / +0.004
     - +0.016 / +0.009
   * - cts stage setup / hold WNS (ns)
     - +0.050 / +0.033
     - +0.041 / +0.030
   * - cts stage repair
     - 26 setup endpoints, 11 buffers, 17 hold buffers
     - 31 setup endpoints, 17 buffers, 20 hold buffers
   * - design area at the cts stage (um², macros included)
     - 1,924,510
     - 1,915,038

The clock report passes at all three corners:

.. code-block:: text

   clk: 6222 registers, insertion delay min 2.058 mean 2.287 max 2.424 ns (latest spare_36_flop_0/CLK)
   rx     128 port registers at  788, 585 um: min 2.181 mean 2.312 max 2.413 ns, worst +0.126 from the mean (u_measure_path.ingest.write_data[94]_reg), 0 over 0.25
   clock-pin slew: worst 71.7 ps (u_measure_path.lane[0].sdft_lane.result_sums[100]_reg/CLK), 0 pins over 150 ps    (typical)

The stage times at ``FLOW_THREADS=2`` were 250 s for the tree and 43 s for the cts stage, and 228 s for the tree at
``FLOW_THREADS=4``.

Open
----

- Insertion on extraction is not measured. The move shortens the star nets at the leaves, but on the estimate the
  delay lines' read registers arrive only 10 ps earlier than on route-9, and the 603 um net that now feeds
  ``clkbuf_7_20__f_clk_root_regs`` is driven by an ``sg13g2_buf_8``. The latest register has 76 ps to the target on
  the estimate, against 83 ps of difference between estimate and extraction on route-9. ``make final-clock-report``
  on the next routed database decides the ``final-clock-report/insertion`` row, which stays listed until then.
- Sign-off's power was not run. The estimate above counts every gated tree as always on.
- The larger saving is left: every leaf as ``sg13g2_buf_4`` (trial C) takes the estimate to 23.4 mW and the tree to
  39,151 um², but puts 1,125 registers over 2.5 ns. It needs about 0.25 ns less insertion elsewhere, for example a
  shorter trunk or fewer levels in the free tree.
- The upper levels (196 ``sg13g2_buf_16``) were not resized. Trial A shows that four-times branch buffers cost far
  more insertion than the target allows.
- Setup, hold and slew after global and detailed routing were not run on this tree.
