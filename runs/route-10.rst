route-10: release 1.1's flow from the constraints on, without the bank clock gates
====================================================================================

Route-10 rebuilt the base from the floorplan with the changes of release 1.1 except the clock gating of the
measurement banks: the 1.263 ns transition limit in both modes' constraints, the repeaters on long scan nets of
spare flops, the tree of run tree-1, global-route repair on the merged estimate (groute-1), and the optimization and
ECO stages of eco-2 in place of the post-route round and the fix and touch stages. It ran in one build folder with
``FLOW_THREADS=8``, the netlist being release 1.0's. The optimization stage ran at commit 753770c, the ECO stage and
everything after it at d639a9b, whose only change to the optimization stage's inputs is a comment and a capacitance
floor that this stage does not use (``make -o optimize``). The whole sign-off of the base followed, with ``make
correlation`` and ``make final-clock-report``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (release 1.0)
     - route-10
   * - setup, slow / typical / fast (ns)
     - +0.344 / +1.762 / +2.429
     - +0.351 / +2.276 / +2.757
   * - hold, slow / typical / fast, both modes (ns)
     - +0.404 / +0.209 / +0.098
     - +0.137 / +0.072 / +0.017
   * - standard-cell area (um²)
     - 1,000,288
     - 901,379
   * - logic, registers, ties (um²)
     - 738,599 (639 dummy loads among them)
     - 732,141
   * - hold cells
     - 5,885, 96,100 um²
     - 30, 490 um²
   * - repair and port buffers (um²)
     - 59,565
     - 64,854
   * - clock-tree cells driving clock nets (um²)
     - 44,311
     - 43,253
   * - spares (um²)
     - 59,237
     - 59,237
   * - antenna diodes
     - 455
     - 258
   * - power, typical corner, workload (mW)
     - 86.40
     - 82.40
   * - clock / sequential / combinational / macro power (mW)
     - 22.51 / 26.16 / 14.29 / 23.45
     - 19.68 / 27.47 / 11.79 / 23.45
   * - worst clock insertion on extraction, slow (ns)
     - 2.524, 13 registers over 2.5
     - 2.569, 12 registers over 2.5
   * - global-route stage's estimate against sign-off (C1)
     - -0.586 (plain estimate)
     - -0.155 (merged estimate, which the stage now repairs on)
   * - wire length (um)
     - 4,245,887
     - 3,961,026

Area groups are counted on ``final.odb`` by cell name and by whether a cell drives a clock net. Power groups are
sign-off's own figures. Grouped by instance, as in the issue's table, the registers rose from 23.87 to 25.18 mW and
the clock tree fell from 22.47 to 19.64 mW: the four-times leaves of tree-1 give the clock pins slower edges, and a
register's internal power follows its clock slew. Hold cells fell from 1.76 to 0.01 mW and repair buffers from 6.61 to
5.95 mW.

The ECO stage entered with hold at +0.126 / +0.076 / +0.005 ns and one endpoint under its 0.02 ns margin, a scan
input, and inserted one hold cell; the other 29 came from the earlier stages' repair on estimates. Route-9's round had
found 6,920 endpoints under its 0.25 ns margin (37 SRAM inputs, 5,309 scan inputs, 182 port registers, 79 crossings
and 1,313 register to register, run eco-2).

Stage wall times at 8 threads: floorplan 21 s, global placement 419 s, placement 105 s, clock tree 181 s, cts 23 s,
global route 183 s, detailed route 1,216 s, optimization 2,157 s, ECO 724 s, final, GDS and views 90 s. Route-9's
post-route stages took 8,073 s at 14 threads, route-10's two took 2,881 s at 8.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef_store.u_sram.macro/A_ADDR[1] 0.8237 ns
         (at most 0.5952), u_measure_path.ingest.write_data[90]_reg/D 1.265 ns (at most 1.263)
   FAIL  goals        3 of 5 items passed
         fail power_mw: 82.396 (at most 78)
   FAIL  record       15 of 18 items passed
   SIGNOFF FAIL iqc_engine (not signed off): 27 passed; failed: electrical, goals, record

Every other group passes, DRC and LVS among them. The record check fails because runs/signoff.csv holds route-9's
figures, which release 1.1 leaves by design. ``scripts/check_floorplan.py`` fails one item on the final database:
``_61925_``, an ``sg13g2_nand3_1``, stands 1.9 um across the corridor's edge. Placement left it at the edge, and the
global-route stage's antenna diodes pushed it in after the corridor had been cleared; that stage now clears the
corridor again after its diodes (commit 980a6c6, not yet run). The final clock report fails its insertion item as
before. The metal respin was built on route-10's final database with ``make respin-checks``: 63 nets rerouted, no cell added, moved or resized, carry-in +1.853 ns at the slow corner without case analysis, equivalence and the base-layer XOR pass, and the XOR fails on a moved cell as it must. Its sign-off passes the frozen check and fails on the same slew pins, the power goal (82.4 mW) and the record.

Causes left open
----------------

The coefficient SRAM's address comes from the store's logic 800 um east of the macro, and the optimization stage's
repair buffered it with ``sg13g2_buf_1`` repeaters, the last one 811 um from the pin. The ECO stage sized that
repeater to ``sg13g2_buf_2`` on the optimization's extraction (88% of the limit), and once the net was routed again
it read 0.82 ns. A wire that long needs repeaters along it rather than a larger driver, so repair must limit the
wire length. The 2 ps over the data limit at ``write_data[90]`` is the same kind of net.

The latest registers on extraction are now the read registers of delay line 1, behind four-times leaves. Tree-1
resized a leaf where its latest register arrived by 2.27 ns on placement estimates, and extraction adds about 0.1 ns
more than that margin allowed there.

Power stays 4.4 mW over the goal. The clock gating of the measurement banks (power-1, estimated at 4.8 mW) is not in
this run.
