cts-1: clock trees and timing repair after them
===============================================

Three runs built the trees of ``clk`` and ``reg_clk`` on the placed design and repaired setup and hold at both
corners (OpenROAD ``clock_tree_synthesis`` with leaf clusters of at most 8 sinks, 60 um cluster diameter, a buffer
every 100 um, ``sg13g2_buf_2`` to ``buf_16``). None of them has been routed yet, so every figure below rests on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - setup WNS (ns)
     - hold WNS (ns)
     - hold buffers
     - outcome
   * - cts-1a
     - SRAM clock pins in the tree; constraints read before the tree
     - -0.066 before legalization
     - -1.145 before repair
     - 1,913
     - legalization failed (DPL-0036)
   * - cts-1b
     - SRAM clocks fed ahead of the tree; repair in a new session with the tree built
     - -1.053
     - +0.030
     - 320
     - bank rounding stage too long
   * - cts-1c
     - bank words rounded over two cycles; fixed cells kept fixed (place-1g)
     - -0.125
     - +0.030
     - 373
     - legal placement, committed state

In cts-1a the tree builder clustered the SRAM clock pins into a tree of their own, which reached a delay line's
``A_CLK`` 0.72 ns after the register that drives its data, and the macro asks for 0.92 ns of hold:

.. code-block:: text

   0.019    2.399 ^ u_measure_path.ingest.write_data[65]_reg/CLK (sg13g2_sdfrbpq_1)
   0.003    3.120 ^ u_measure_path.line[2].delay_line.memory.macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.924    4.095   library hold time
  -1.145   slack (VIOLATED)

Hold repair found 1,227 failing endpoints and inserted 1,913 buffers, which detailed placement could not
legalize. Part of them came from the flow itself: its constraints had been read before the tree existed, so the
port delays had no reference pin, and the pass-through register's input hold read -1.51 ns where a session that
reads them with the tree built reads +0.42 ns.

The clock-tree stage (``flow/cts.tcl``) now takes the 17 SRAM clock pins off the register tree before building it,
and feeds them from the clock port through three ``sg13g2_buf_16``, one for the delay lines, one for the banks and
one for the coefficient store. Each macro is then clocked about 3 ns before the registers at its pins, which gives
its inputs their hold and its outputs most of an extra cycle. Repair runs in its own stage (``flow/repair.tcl``),
which sets ``::clock_tree_built`` before it reads the constraints.

cts-1b met hold with 320 buffers, and its worst setup path was the banks' rounding stage (a 37-bit shift,
increment and saturation in one cycle), at -1.053 ns. The shift now has a cycle of its own. cts-1c also keeps the
registers at the SRAM pins fixed through legalization.

.. code-block:: text

   rounding carry-in: slack 1.056 ns at the slow corner with the enable at 1
   rounding carry-in: slack 4.997 ns at the fast corner with the enable at 1
   read nets: worst load 20.3 fF, worst slack 2.740 ns
   worst slack max -0.125
   worst slack min 0.030
   tns max -0.125
   Design area 1945163 um^2 59% utilization.

The skew that ``report_clock_skew`` gives for ``clk`` (3.29 ns) is between a register at 3.76 ns of insertion delay
and a delay line's ``B_CLK`` at 0.73 ns, which is the intended early SRAM clock. The registers' insertion delay of
about 2.4 to 3.8 ns has not been reduced, and the spread of the port registers' arrivals, which sign-off holds to
300 ps of the mean, has not been measured. One capacitance miss remains (``tx_out[255]_reg/Q``, 0.38 pF on a
0.30 pF limit). Routing follows in ``route-1``.

route-1: global routing of cts-1c
---------------------------------

``make route`` on the cts-1c database stopped in global routing after about 30 minutes (the same layer adjustments
as groute-1e: Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15):

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report lists 4,851 overflowed edges, 5,986 in total overflow, all of them in the macro region: 3,447
in the bank stacks (2,654 vertical) and 2,539 in the delay-line column (1,677 vertical). groute-1e, before the bank
inputs were registered and before the clock tree, port buffers and hold buffers, had 354. The channels between
facing macros now hold the read and input registers of two macros, the banks' input and read muxes and the hold
buffers, and their signals can leave only along the channel, since no vertical layer crosses a macro. Wider bank
channels, fewer cells in them and a second look at the layer adjustments are the next trials. Detailed routing,
antenna repair, fill and the stream were not reached.

A second global route of the same database (groute-2, a scratch script under build/, not committed) lowered the
reserve on the two layers that carry the cells' pin access, to 0.4 on Metal2 and 0.3 on Metal3, because most of
route-1's overflow was vertical in the channels. It finished with congestion allowed:

.. code-block:: text

   Metal2          354490        178769           50.43%             0 /  2 / 472
   Metal3          501010        174266           34.78%             2 /  1 / 154
   Metal4          486950        136481           28.03%             0 /  2 / 1262
   Metal5          632054         72822           11.52%             3 /  0 / 326
   Total          2256194        593845           26.32%             8 /  5 / 2245
   worst slack max -4.781
   worst slack min -0.722

The overflow fell to 2,245 but moved to Metal4, and slack with global-route parasitics was -4.78 ns for setup and
-0.72 ns for hold, so the channels themselves need more room or fewer cells before detailed routing is worth
starting. Its paths were not read in detail.
