Integration notes
=================

``iqc_engine`` is one flat hard block. It sits between the receive front end on its west side, the tone generator
and the register fabric on its east side, the transmit path's north neighbour and the DAC interface on its south
side. Port widths, budgets and protocols are given in the interface specification. These notes cover what the chip
level needs besides them.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``clk``, ``rst_n``, ``rx_data``, ``coef_valid``, ``coef_ready``, ``coef_data``
     - Metal3
   * - east
     - ``tone_valid``, ``tone_ready``, ``tone_data``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, and south of the register port ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - north
     - ``tx_in``
     - Metal4
   * - south
     - ``tx_out``
     - Metal4

The receive pins of each chain lie on the west edge at the channel of that chain's delay line, and the
coefficient-link pins lie beside the fit band. ``tx_in[i]`` and ``tx_out[i]`` are in the same column, bit 0 westmost,
in the neighbours' bit order, so the bus passes straight through the block in the corridor along its east edge. The
pin coordinates are in the LEF abstract. Signals use Metal1 to Metal5 inside the block, and the chip must route no
signal over it on those layers.

Clocks and resets
-----------------

``clk`` is the 122.88 MHz core clock and ``reg_clk`` the 50 MHz register clock, asynchronous to ``clk``. In scan
shift both must carry the same 25 MHz tester clock in phase. ``rst_n`` and ``reg_rst_n`` are active low and may be
asserted at any time without regard to either clock. Each is released inside the block through its own two-flop
synchronizer, so the chip needs no synchronizer of its own. The two resets are independent, and each may be asserted
alone. With ``scan_mode`` at 1 the synchronizers are bypassed and the resets act directly.

The chip's clock tree must allow for the block's insertion delay from the ``clk`` pin to its registers. Port
budgets count from the mean arrival at the registers, so the chip balances its neighbours against that mean. The
mean arrivals below are sign-off's, on the routed base revision with extracted parasitics (run route-9). The SRAM
column is the flow's estimate on the clock-tree database of route-8, which route-9 kept (``make clock-report
CLOCK_STAGE=cts``, placement parasitics), not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival at the registers (ns)
     - ``reg_clk`` mean arrival (ns)
     - SRAM clock pins before the mean register (ns, estimate)
   * - slow
     - 2.224
     - 2.336
     - 1.31 to 1.57
   * - typical
     - 1.404
     - 1.446
     - 0.79 to 0.96
   * - fast
     - 0.945
     - 0.959
     - 0.50 to 0.62

Port skew at sign-off is 0.224 ns at the slow corner (run route-9).

The SRAMs are clocked early from a branch of their own, ahead of the register tree, because their read data take
most of a cycle. Their input hold is repaired inside the block. The ``reg_clk`` tree is matched to the mean of
``clk`` within 0.15 ns at the slow and fast corners, so that in scan shift one tester clock on both pins serves
both domains.

Pass-through stage
------------------

The transmit bus crosses the block through exactly one register stage on ``clk``, which the chip's transmit latency
budget counts on. The stage has no reset and no enable. It is placed at half the block's height, so the input and
output sides see the same buffered wire length. The budgets are 4.4 ns outside the block on each side, counted from
the mean clock arrival at the stage, so the north neighbour must deliver ``tx_in`` within 4.4 ns of its clock edge
and the DAC interface must accept ``tx_out`` with 4.4 ns left for its own path. The remaining 3.488 ns of the period
on each side, after 0.25 ns of uncertainty, is the block's own.

Power
-----

The block's supply pins are its vertical TopMetal1 straps for ``VDD`` and ``VSS``, which feed horizontal Metal5
straps and the Metal1 rails. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``
inside the block. TopMetal2 belongs to the chip, which must run horizontal TopMetal2 straps of both supplies across
the block and connect them to the TopMetal1 straps where they cross.

The block's static IR-drop analysis assumes TopMetal2 straps at a pitch of 140 um for each supply, with the ``VSS``
straps half a pitch above the ``VDD`` straps. The first ``VDD`` strap lies half a pitch above the core's lower edge,
which is at y = 15.12 um in block coordinates:

.. list-table::
   :header-rows: 1

   * - Supply
     - TopMetal2 strap centres (block coordinates)
     - Straps
     - TopMetal1 straps
     - Feed points
   * - ``VDD``
     - y = 85.12 + 140k um
     - 16
     - x = 59.76 + 75.6k um, 23 pieces
     - 308
   * - ``VSS``
     - y = 155.12 + 140k um
     - 15
     - x = 35.36 + 75.6k um and 455.18 um, 24 pieces
     - 305

The straps stop at the macros' halos, where the rows are cut, so some lines consist of several pieces. A feed
point is an ideal source at each crossing of a TopMetal1 strap with a TopMetal2 strap of the same supply, on
the centre line of the TopMetal1 strap. The points are generated from the block's grid into the sign-off
configuration by ``scripts/feed_points.py``. Within the block the drop is held to the limit of 2.5% on each rail,
and sign-off read 0.57% (6.9 mV) at 86.4 mW at the typical corner (run route-9).
That limit is the block's share of the supply budget. The chip's own drop up to the feed points adds to it and must
be budgeted at the chip level. A coarser TopMetal2 pitch than 140 um invalidates the block's analysis, and other
strap positions need it repeated.

Scan
----

Full scan has eight chains, balanced within 10%, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i.
``scan_en`` selects shift and enables the clock gates, and ``scan_mode`` bypasses the reset synchronizers. In the
functional mode both must be held at 0, and in the shift mode both at 1. The few register-domain flip-flops form the
tail of one chain behind a lockup latch, and no chain ends on the first stage of a synchronizer. The spare flip-flops
are in the chains. The chain lengths are taken from the scan insertion run.

The last flip-flops of chain 5 are the 97 ``reg_clk`` flip-flops, behind one lockup latch (``sg13g2_dllrq_1``) that
is transparent while ``clk`` is low, so ``scan_out[5]`` is timed against ``reg_clk``. The chains hold 789 to 790
flip-flops each (run route-9).

Fill and density
----------------

The block is filled with the kit's filler cells. It carries no metal fill, and the kit's density rules were not
run on it, so metal fill and the density check belong to the chip.

Metal respin
------------

The respin changes Metal1 and the layers above it only. Two register-map changes come with it: the sticky
iteration-limit flags in ``STATUS`` bits 15 to 12, and a coefficient update that rounds half up instead of truncating.
Both are given in the interface specification's register fields and in the specification's late changes.

Hand-off views
--------------

The views are built by make (``make handoff`` for the base, ``make respin-handoff`` for the respin), under
``build/iqc_engine/handoff`` and ``build/iqc_engine_respin/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout of the block
   * - LEF
     - abstract with pins, supply straps and blockages on Metal1 to TopMetal1
   * - Liberty
     - timing model of the block at the slow, typical and fast corners, each written in a session of its own with
       only that corner loaded, so the fast view carries the fast corner's clock-to-output (``tx_out[0]`` rises 1.427
       to 1.962 ns after ``clk`` over its table in the fast view, 2.183 to 3.020 ns in the typical and 3.547 to 4.858
       ns in the slow one; route-9's views)
   * - netlist
     - gate-level Verilog of the routed block
   * - SPEF
     - extracted parasitics of the routed block at each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes with the port budgets

The same views are delivered for the base revision and for the metal respin. The respin's GDS differs from the base
only in Metal1 and the layers above it.
