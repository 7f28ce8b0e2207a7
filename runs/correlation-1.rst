Correlation: global-route estimates against sign-off (route-3)
===============================================================

The routed database of route-3 (commit 19e3744) signed off at -2.622 ns setup at the slow corner in func mode, while
its global-route stage read -0.769 ns and placement about -0.1 ns. This record times the same routed database
(``final.odb``) twice at the slow corner, once with sign-off's slow SPEF and once with global-route parasitics as
the flow estimates them, finds where the two part, and corrects the flow's estimate in ``flow/setup.tcl``.

Session
-------

Every figure below comes from one openroad session per row (run correlation-1, 2 threads), built as sign-off
builds its own. The slow standard-cell library is the one that sign-off's timing script reads, the platform's copy of
``sg13g2_stdcell_slow_1p08V_125C.lib``, unless a row says otherwise. The constraints are the flow's
``read_constraints`` with scan_en and scan_mode held at 0, which leaves ``constraints/func.sdc`` as sign-off reads it
(5% derates, 0.25 ns setup uncertainty, sg13g2_buf_4 drivers and 10 fF loads), and clocks are propagated.

.. code-block:: text

   define_corners slow fast
   read_liberty -corner slow $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_db final.odb
   read_constraints
   set_case_analysis 0 [get_ports {scan_en scan_mode}]
   set_propagated_clock [all_clocks]
   sta::set_recovery_removal_checks_enabled 1
   read_spef -corner slow slow_1p08V_125C.spef       ;# extracted
   estimate_parasitics -global_routing               ;# estimated, from the guides in final.odb

With the extracted SPEF the session gives sign-off's own figures to the picosecond: worst setup -2.622 ns, TNS
-57.522 ns, 91 failing endpoints, 350 slew and 214 capacitance misses. The SPEF's ``*C_UNIT 1.12 PF`` is the 12%
capacitance scaling of the slow corner, and the timer applies it (the 321.1 fF load of ``_29919_`` is its 318.2 fF
of wire at that unit and 2.9 fF of pins).

Figures
-------

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - slew misses
     - capacitance misses
   * - sign-off's extraction
     - -2.622
     - -57.5
     - 91
     - 350
     - 214
   * - global route, platform values (before)
     - -0.651
     - -5.4
     - 35
     - 54
     - 12
   * - global route, extracted values (after)
     - -2.040
     - -68.9
     - 162
     - 301
     - 181
   * - sign-off's extraction, kit library
     - -2.717
     - -78.6
     - 157
     - 352
     - 216
   * - global route, before, kit library
     - -0.745
     - -26.3
     - 97
     - 54
     - 12
   * - global route, after, kit library
     - -2.128
     - -126.6
     - 306
     - 302
     - 182

The flow's own session (``open_stage final`` after ``set ::clock_tree_built 1``, then ``estimate_parasitics
-global_routing``) reads the same -2.128 ns and -126.6 ns with the kit's library, with or without scan_en and
scan_mode held. Of the 564 pins with a slew or capacitance miss at sign-off, the estimate now finds 433 (61 before)
and adds 49 of its own. The worst hold over both corners in the same session moved from -0.894 ns to -0.439 ns on
global-route parasitics, against -0.409 ns extracted.

The 20 worst sign-off endpoints (bank read registers unless named otherwise) on the same database, with the data
path delay from the launch clock pin:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off slack (ns)
     - estimate before (ns)
     - estimate after (ns)
     - data path (ns), sign-off / before / after
   * - ``fb_rdata[5]``
     - -2.622
     - -0.268
     - -2.040
     - 9.83 / 7.42 / 9.26
   * - ``rb_rdata[0]``
     - -2.485
     - 0.491
     - -1.386
     - 9.72 / 6.97 / 8.77
   * - ``rb_rdata[6]``
     - -2.325
     - -0.267
     - -1.991
     - 9.62 / 7.59 / 9.36
   * - ``rb_rdata[1]``
     - -2.072
     - 1.268
     - -1.676
     - 9.32 / 6.24 / 9.06
   * - ``rb_rdata[28]``
     - -1.955
     - -0.184
     - -1.584
     - 9.40 / 7.60 / 9.02
   * - ``rb_rdata[2]``
     - -1.947
     - 0.920
     - -1.016
     - 9.19 / 6.56 / 8.41
   * - ``rb_rdata[30]``
     - -1.945
     - 0.486
     - -1.485
     - 9.40 / 6.98 / 8.94
   * - ``rb_rdata[24]``
     - -1.872
     - 0.662
     - -1.515
     - 9.10 / 6.79 / 8.86
   * - ``rb_rdata[7]``
     - -1.832
     - 0.964
     - -1.012
     - 9.12 / 6.38 / 8.38
   * - ``b_operand[13]``
     - -1.815
     - -0.206
     - -1.863
     - 10.27 / 8.82 / 10.33
   * - ``macro_din[51]``
     - -1.622
     - -0.651
     - -1.650
     - 8.44 / 7.17 / 8.56
   * - ``macro_addr[8]``
     - -1.608
     - 1.044
     - -1.781
     - 9.23 / 6.27 / 9.51
   * - ``macro_din[18]``
     - -1.445
     - 0.148
     - -1.443
     - 8.32 / 6.49 / 8.40
   * - ``rb_rdata[19]``
     - -1.442
     - 1.158
     - -1.271
     - 8.57 / 6.12 / 8.39
   * - ``rb_rdata[13]``
     - -1.231
     - 0.124
     - -1.379
     - 8.45 / 6.60 / 8.61
   * - ``fb_rdata[4]``
     - -1.225
     - 1.226
     - -1.011
     - 8.41 / 5.93 / 8.21
   * - ``rb_rdata[29]``
     - -1.223
     - 1.076
     - -0.694
     - 8.70 / 6.42 / 8.17
   * - ``fb_rdata[11]``
     - -1.210
     - 0.667
     - -1.639
     - 8.12 / 5.79 / 8.51
   * - ``rb_rdata[25]``
     - -1.179
     - 0.709
     - -0.682
     - 8.48 / 6.77 / 8.13
   * - ``fb_rdata[8]``
     - -1.147
     - 1.112
     - -1.281
     - 7.64 / 5.32 / 7.71

Cause
-----

The flow took its layer values from the platform's ``setRC.tcl``. A least-squares fit of each net's resistance in
sign-off's SPEF against its routed length per layer and its via count (20,840 nets longer than 20 um, within 0.2% on
the median net), and of its capacitance against the lengths (2,657 nets longer than 300 um), gives these values per
micron:

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm)
     - extracted R (ohm)
     - platform C (fF)
     - extracted C, nominal (fF)
     - extracted C, slow (fF)
   * - Metal2
     - 2.535
     - 0.44
     - 0.169
     - 0.165
     - 0.185
   * - Metal3
     - 1.543
     - 0.44
     - 0.183
     - 0.191
     - 0.214
   * - Metal4
     - 0.631
     - 0.44
     - 0.166
     - 0.178
     - 0.200
   * - Metal5
     - 0.684
     - 0.44
     - 0.086
     - 0.207
     - 0.232

Single-layer nets over 100 um give the same resistance (0.44 ohm/um on every layer) and capacitance within 4% but
on Metal5 (0.222 fF/um on 97 nets). Each via is 20 ohm in the fit, which the flow already used. The worst paths run
through 1 to 2 mm read-mux nets out of the bank channels, mostly on Metal4 and Metal5 and driven by a21oi_1 and
a22oi_1 cells. Their load was read 30 to 55% low, and at 3 to 5 ns of slew the delay of such a cell grows faster
than its load:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
      1   0.3211  4.1018  3.1787  10.3477 ^ _62598_/Y (sg13g2_a21oi_1)   sign-off's extraction
      1   0.2296  2.9541  2.2591   9.1845 ^ _62598_/Y (sg13g2_a21oi_1)   global route, before
      1   0.2865  3.6345  2.9556  10.3154 ^ _62598_/Y (sg13g2_a21oi_1)   global route, after

Some nets of those paths, with wire capacitance and resistance as the SPEFs hold them (pins not counted):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - routed / guide length (um)
     - C (fF), extracted / before / after
     - R (ohm), extracted / before / after
   * - ``_29919_`` (a21oi_1)
     - 1,355 / 1,418
     - 318 / 227 / 284
     - 1,200 / 2,468 / 950
   * - ``_29336_`` (a21oi_2)
     - 1,114 / 1,138
     - 287 / 120 / 247
     - 892 / 1,041 / 769
   * - ``_27218_`` (a22oi_1)
     - 1,451 / 1,476
     - 325 / 155 / 325
     - 999 / 1,231 / 880
   * - ``_29684_`` (a21oi_1)
     - 1,410 / 1,476
     - 353 / 219 / 294
     - 1,258 / 2,431 / 1,014
   * - ``net12519`` (buf_2)
     - 1,584 / 1,692
     - 358 / 284 / 326
     - 1,380 / 3,576 / 1,358
   * - ``_26907_`` (o21ai_1)
     - 1,974 / 2,167
     - 402 / 341 / 415
     - 1,511 / 3,691 / 1,519
   * - ``clk_port`` (buf_16, clock)
     - 4,531 / 4,723
     - 825 / 574 / 991
     - 2,803 / 4,956 / 3,088

On the nets of the 20 worst paths the estimate had 71% of the extracted capacitance and 173% of the
resistance, and the cells' delays summed to 75.5 ns against 104.5 ns. After the change the sums are 99% of the
capacitance, 99% of the resistance and 112.8 ns against 113.6 ns.

The guides are not the cause. On every net longer than 300 um on those paths the routed length is 2 to 8% shorter
than the guide, and over all nets the routed length per layer is within 8% of the guides (4.76 m routed, 4.67 m of
guides). The detours round the SRAM stacks lie between placement and global route instead: ``_29919_`` has about
210 um of Steiner tree at placement, 1,418 um of guide and 1,355 um of route. Placement estimates cannot see them,
which is why placement reads -0.3 ns on the very database that signs off at -2.6 ns.

By routed length, as medians of the ratio on each net:

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - guide / routed length
     - C estimated / extracted, before
     - after
     - R estimated / extracted, before
     - after
   * - under 50 um
     - 39,289
     - 1.67
     - 1.43
     - 1.59
     - 1.85
     - 1.48
   * - 50 to 300 um
     - 7,888
     - 1.32
     - 0.99
     - 1.11
     - 1.61
     - 1.09
   * - 300 to 1,000 um
     - 1,586
     - 1.06
     - 0.76
     - 0.98
     - 1.65
     - 1.01
   * - over 1,000 um
     - 1,071
     - 1.03
     - 0.74
     - 1.00
     - 1.54
     - 1.01

Fix
---

``read_constraints`` still sources the platform's file, which also sets the database's layers, and then gives each
corner the extracted values: 0.44 ohm/um on Metal2 to Metal5, the capacitance of the table scaled by 1.12 at slow
and 0.88 at fast as sign-off's SPEFs are, and the same for ``set_wire_rc`` (0.183 fF/um nominal, the mix of routed
lengths on the four layers) for placement estimates. Via resistances stay at the kit's values.

Placement estimates move the right way: place.odb reads -0.515 ns (-0.116 before), cts.odb -0.380 ns (-0.013), and
the routed database on placement estimates -0.289 ns (+0.059).

The global-route stage on the new values
----------------------------------------

``flow/groute.tcl`` was run once more on route-3's ``cts.odb`` with the new values (2 threads, 8 minutes), and its
result timed as above with the kit's library. Nothing after it was run.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - route-3 (platform values)
     - correlation-1 (extracted values)
   * - setup before repair (ns)
     - -5.081, TNS -211.3
     - -9.513, TNS -607.8
   * - slew and capacitance violations found by repair
     - 284 and 136
     - 577 and 286
   * - buffers inserted by repair_design
     - 470 in 363 nets (+0.5% area)
     - 901 in 627 nets (+1.1% area)
   * - setup repair (ns)
     - -1.951 to -0.769, 97 endpoints left
     - -2.626 to -1.032, 143 endpoints left
   * - after the full route and antenna repair, global-route parasitics (ns)
     - not reported
     - -1.909, TNS -70.3, 151 endpoints, 54 slew and 17 capacitance misses
   * - the stage's last line, placement estimates (ns)
     - +0.059
     - -0.267

The worst endpoints of that result are bank write registers (``macro_din[34]`` at -1.909 ns, ``macro_addr[13]`` at
-1.633 ns) and ``bin_mirror_i[35]``. Setup repair at this stage sizes and swaps only, so the read-mux nets keep
their small drivers unless design repair buffers them for slew. The stage's last figures are on placement
estimates and read -0.267 ns, which hides the -1.909 ns that global-route parasitics give for the same database.

What is left
------------

On the worst endpoint the estimate is 0.58 ns short of sign-off, and the goal of 0.2 ns is not met there. Across all
endpoints the estimate now sits on sign-off's slack (median offset -0.04 ns), and for those within half a nanosecond
of failing eight in ten read between 0.45 ns below and 0.25 ns above it. The 22 endpoints worse than -1 ns still
read a median 0.27 ns optimistic, because their read-mux nets run in bundles. Of their capacitance 60 to 68% is to
neighbours (0.13 to 0.18 fF/um) against 49% (0.10 fF/um) on a typical long net, so they sit 10 to 17% above the
layer average, and the detailed route adds pin-access vias (16.2 against 12.1 on nets over 1 mm, 20 ohm each).
Raising every layer by 10% does bring the worst endpoint to -2.777 ns, but then TNS reads -169 ns and 343 endpoints
fail against 91, so the average values stay. The spread shrinks with the slew. Once these nets carry repeaters (C4),
an error of 10% in load stops being one of 0.5 ns in delay.

The clock tree reads 0.19 ns later at launch and 0.18 ns later at capture on the worst path. Most of it lies on
``clk_port`` (4.5 mm, 991 fF estimated against 825 fF), which both sides share, so pessimism removal takes it out.

Sign-off times with the platform's copy of the slow library (revision 0.1.3), and the flow with the kit's (0.1.4).
On the same SPEF the kit's reads 0.095 ns and 21 ns of TNS worse. The flow keeps the kit's library.

Not checked: no stage but the global-route one was run again with the new values, and clock tree synthesis and
repair at placement will act differently on them. The new global-route result was not routed in detail. Neither
shift mode, the typical corner nor the fast corner's setup were compared, and nets under 50 um stay overestimated by
the gcell-sized guides.
