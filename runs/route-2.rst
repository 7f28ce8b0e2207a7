Routing: place-2 to route-2
===========================

Channels
--------

Route-1 overflowed only in the SRAM channels. Its congestion report puts 5,342 of the 5,986 units of overflow on
edges inside the macros with no capacity at all, so the router had pushed nets straight across the stacks because
the channels could not carry them out. A channel is a dead end: no vertical signal layer crosses a macro, so every
net of a channel leaves along it on Metal3 and Metal5. Counting on the cts-1c database the nets with a pin in a
channel and a pin outside it, against the channel's horizontal tracks at 0.42 um:

.. list-table::
   :header-rows: 1

   * - channel
     - cells in it
     - nets leaving
     - tracks on each layer
   * - lower delay-line pair (80 um)
     - 2,271
     - 501
     - 190
   * - lower bank pairs, both columns (80 um)
     - 2,733
     - 690
     - 190

Global placement had filled the channels with lane, fit and mux logic next to the port registers. The channels,
the back-to-back gaps and the edge bands are now hard placement blockages during global placement and soft ones
afterwards (``flow/macros.tcl``, ``flow/place.tcl``), and the tie cells of the SRAMs' unused inputs are made after
global placement, beside their pins. The bank channels carry four banks' buses, about 300 register nets plus
their clocks, so bank pairs now stand 130 um apart (310 tracks on each layer); the delay-line pairs stay at 80 um.
The band between the stacks shrank from 194 um to 94 um. With the blockages the lower bank channel holds 350 port
registers, 740 tie cells, 25 spare clusters and about 150 buffers and gates, and 489 nets leave it.

Layer reserves
--------------

The stock reserves (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) still did not converge on the new placement:
global routing was still in its extra iterations after 20 minutes and was stopped. With Metal2 0.3, Metal3 0.2 and
0.1 above, the same placement routed with no overflow in under a minute (``flow/groute.tcl``). Metal1 was also taken
out of signal routing, and clock nets start on Metal3.

Timing at global route
----------------------

groute-3 (the first placement with blockages) routed with no overflow but read -6.27 ns. The worst paths were nets
out of the bank stacks that now detour round the macros, driven by small cells:

.. code-block:: text

     2    0.263    1.658    1.406    5.253 ^ u_measure_path.measure_banks.fit_bank_3[2]_reg/Q (sg13g2_sdfrbpq_1)
     8    0.364    2.294    1.846    7.098 ^ fanout20728/X (sg13g2_buf_1)
     1    0.284    3.739    2.828   13.465 ^ _64541_/Y (sg13g2_a21oi_1)
                                    -6.266   slack (VIOLATED)

The global-route stage now repairs design rule, setup and hold with global-route parasitics inside an incremental
route. In groute-3 that reached +0.050 ns, and antenna repair (393 violations, then none) took it back to -0.918 ns
and hold to -0.331 ns, so the stage repairs once more after the diodes and checks the antennas again.

Two more faults showed there. The legalization step set every fixed flop that repair had upsized back to size 1,
so the delay-line read registers, which drive the lane buses, were undone after every repair; they are now
legalized at their new size. And the flow gave ``scan_en`` and ``scan_mode`` hold checks against an ideal
4 ns input delay, which after the tree read -2.9 ns at thousands of scan-enable pins; both are constant in every
signed-off mode, so their hold is no longer repaired. With both fixes the tree's repair (cts-2) reached setup
-0.002 ns and hold +0.029 ns on placement parasitics.

groute-4 (commit 151b3f3, own scan stitcher) ended at setup -0.209 ns, TNS -1.02 ns and hold -0.028 ns with
global-route parasitics, but the bank SRAM clock pins had 0.81 to 0.97 ns of slew on a 0.38 ns limit: one
``sg13g2_buf_16`` drove all eight bank clock pins across both stacks. Each SRAM now has a buffer of its own beside
its clock pins, driven by the group's buffer.

route-2: detailed routing
-------------------------

groute-5 (commit f582b87) routed globally with no overflow and read setup -0.492 ns, TNS -3.25 ns and hold
+0.031 ns with global-route parasitics. Its detailed routing fell from 30,488 markers to about 100 by the 16th
round and then swung between 93 and 151 for another twelve rounds, each slower than the last; it was stopped at the
28th round and run again to 20 rounds, which ended with 119 markers (route-2, 26 minutes on 14 threads) and 97 nets
over the antenna ratio. The markers of the tenth round name the cause:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:net22723
           bbox = (362.0650, 268.2350) - (362.2650, 268.5250) on Layer Metal2

All 109 lay on Metal2 along the pin edges of the macros whose pins face up (y = 268, 828 and 1,550 um). The first
Metal1 rail above such an edge lay 0.6 um from it, and where a TopMetal1 strap crossed the rail its via stack put
4.4 um pads on Metal2 to Metal4 right over the pins. The rails also ran across the macros. The floorplan now cuts
every row under a macro and within its 10 um pin halo (``cut_rows``), before any cell is placed.

Extracted with the kit's via resistance (20 ohm a cut, where the platform's estimates use 2), route-2 read setup
-3.16 ns, TNS -95.7 ns and hold -0.020 ns in the post-route repair stage's own extraction. The flow now uses the kit's via resistance in every stage. The
post-route repair stage (``flow/eco.tcl``) brought setup to -0.911 ns, but its detailed route stopped with
DRT-1010 on a diagonal wire of ``tx_out[101]``, so it is left out of the chain until that is understood.

Sign-off of route-2
-------------------

The whole sign-off ran on route-2 (``signoff run signoff/iqc_engine.toml -j 6``, output under
``build/signoff/route-2``). Its misses, and what followed from each:

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause and fix
   * - routing, lvs
     - 119 router markers and 53 shorts on Metal2 at the upward pin edges; 325,000 wires touching the macros'
       inner Metal1
     - rails over and beside the macros; rows cut round every macro
   * - slack
     - setup -3.05 ns (138 endpoints, bank read muxes); hold in shift mode -2.52 ns (47 endpoints from reg_clk into
       clk synchronizers); output hold at ``scan_out[5]`` -1.79 ns
     - kit via resistance in the flow; delay cells ahead of the reg_clk tree; ``scan_out[5]`` timed against
       reg_clk
   * - crossings
     - ``scan_out[5]`` takes register-domain data as a clk port
     - as above
   * - gatesim
     - regmap fails from every random start, on the RTL too
     - a bench limit that held only for empty banks
   * - rtl
     - 27 lane phase registers differ through ``step[0]``, which synthesis makes constant
     - listed under ``[[retimed]]``
   * - electrical
     - 424 slew and 210 capacitance misses at the slow corner on long nets out of the channels
     - open: no repair on extracted parasitics yet
   * - clocks
     - port registers up to 0.98 ns from the mean arrival (77 of 448 over 0.5 ns); one clock pin at 170 ps
     - open
   * - antenna
     - 97 nets over the ratio, up to 380
     - open

Passed: lock, design, size, structure, bench, coverage, mutants, placement, grid, equiv, parasitics, corners,
constrained, exceptions, sdc, power, macros and IR drop (static, at the 604 feed points).

route-3
-------

Route-3 (commit 19e3744) carries the fixes above: rows cut round the macros, the kit's via resistance, chained
buffers removed after every setup repair (49 after the tree, where one chain of 50 had left a bank bin register at
-1.92 ns), delay cells ahead of the reg_clk tree (four, for 3.085 ns of clk arrival against 0.513 ns), and
``scan_out[5]`` timed against reg_clk. Two stage changes came from failures on the way: removing buffer chains
inside an incremental global route crashed in ``GlobalRouter::removeNet``, and hold repair inside it rerouted
after every buffer and had not finished 700 endpoints in 20 minutes. The global-route stage now repairs setup
with global-route parasitics (-0.769 ns left) and hold on placement estimates, then routes again in full.

Detailed routing converged this time, from 34,252 markers to none in the eighth round, in 23 minutes on 14 threads,
with 89 nets over the antenna ratio.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route-2
     - route-3
   * - setup, slow corner
     - -3.051 ns, 138 endpoints
     - -2.622 ns, 91 endpoints
   * - hold, shift mode
     - -2.516 ns
     - -0.425 ns (fast)
   * - hold, func mode
     - +0.036 ns (fast)
     - -0.381 ns (fast), scan paths into SCD
   * - router markers, shorts
     - 119, 53
     - none
   * - LVS faults at the SRAM edges
     - 325,411
     - none
   * - crossings, gatesim, rtl
     - fail
     - pass
   * - DRC (kit deck)
     - 190,817 markers
     - none
   * - static IR drop
     - 0.97%
     - 0.91%
   * - antenna nets
     - 97
     - 89
   * - slew, capacitance misses (slow)
     - 424, 210
     - 350, 214

The new hold misses lie on scan paths into SCD pins, which the flow's hold repair, now on placement estimates,
does not see. The project's own scripts, run on the routed database, find 18 cells in the corridor that serve no
port (among them the reg_clk delay cells, which the tree stage puts beside the reg_clk pin on the east edge) and two
spare flops left PLACED after repair upsized them; both pass on the placed database. The scan shift simulation
passes on the final netlist.
