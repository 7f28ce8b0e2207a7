route-12: release 1.1 from a fresh clone
=========================================

Route-12 is release 1.1's whole run: ``FLOW_THREADS=14 make signoff`` in a fresh clone of main with ``build``
linked to an empty folder, every stage built there from synthesis on. Two earlier fresh clones of the same day found
two faults of the flow, and the run itself found a third. Each was mended at its cause, and the run was carried on in
the same clone from the stage that the mend changed.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - clone and commit
     - what ran
     - what it found
     - mend
   * - first clone, 9e856bb
     - synthesis to GDS, then the project's final floorplan check
     - ``final-floorplan-check`` FAIL cells: ``u_tx_stage.tx_out[9]``, ``[11]`` and ``[16]_reg`` outside the
       corridor. The global-route stage's repairs leave some resized pass-through flops PLACED, and its new
       corridor clearing after the antenna diodes moved them out.
     - 243493c: those flops are fixed before the clearing, as the post-route stages' legalization does
   * - second clone, 243493c
     - stopped during placement, on purpose
     - The ECO stage of the first clone's databases ended with two SRAM pins over their slew limit
       (``A_ADDR[0]`` of delay lines 0 and 1 at 0.616 ns against 0.5952): it had sized ``wire25062`` to
       ``sg13g2_buf_2`` at 95% of the limit, and the net's new route was longer.
     - 712a51f: slew drivers are sized to 85% of the limit; the ECO stage then ended with no slew pin on the
       first clone's ``optimize.odb``
   * - third clone, 712a51f
     - synthesis to GDS and the base's whole sign-off: SIGNOFF FAIL on antenna alone
     - ``net23687``, 1,000 um of Metal2 into ``u_tx_stage.tx_out[135]_reg/D``, reached its driver only through
       Metal3 and held the flop's gate alone at Metal2 (ratio 893 against 200). Ten diode passes placed eleven
       diodes 50 to 90 um south of the flop, joined above Metal2, and the jumper pass inserts nothing on a
       detailed route.
     - 0c3cc25, then 859684a: a net left over the ratio gets three diodes under its route between gate and
       driver and is routed again, in up to three rounds, each followed by the diode passes
   * - the same clone, 859684a (``git pull``, ``make signoff`` again)
     - kept synthesis to optimization (their inputs unchanged in content), built the ECO stage, the final
       database, GDS and hand-off views, the project's checks, the base's and the respin's whole sign-off
     - the figures below
     -

At 0c3cc25 the diodes under routes mended ``net23687``, but that net's new route pushed ``net24862`` (into
``fanout24822/A``) to ratio 272, which one round without diode passes after it left; at 859684a round 1 put three
diodes under ``net23687`` and the diode passes that follow took ``net24862`` under in one pass. Commits after
859684a change only records, documents, the pending list and ``runs/signoff.csv``, so every stage input is that of
859684a.

Stage wall times at ``FLOW_THREADS=14``, in seconds (release 1.0: the fresh rebuild of 786f73b, 4588edd's flow):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - route-12
   * - synthesis, floorplan, global placement, placement
     - 17, 7, 92, 52
     - 21, 11, 271, 173
   * - clock tree, cts, global route
     - 166, 27, 202
     - 151, 25, 187
   * - detailed route
     - 1,493
     - 959
   * - post-route round / optimization
     - 3,977 (round)
     - 1,828
   * - fix and touch / ECO
     - 3,660 and 436
     - 1,345 (while CI ran beside it on the same cores)
   * - final, GDS, hand-off views (three corners)
     - 3, 6, 130
     - 3, 6, 87
   * - post-route in all
     - 8,073
     - 3,173

Release 1.0 against release 1.1
-------------------------------

Sign-off figures are from each run's ``report.json``; the groups are ``make cell-groups``
(``scripts/cell_groups.py``) on each run's ``power/instances.tsv``, typical corner, the bench's workload. Release
1.0's column is route-9's sign-off as rebuilt from a fresh clone of 786f73b.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-9)
     - release 1.1 (route-12)
   * - setup, slow / typical / fast (ns)
     - +0.344 / +1.762 / +2.429
     - +0.269 / +2.619 / +2.989
   * - hold, slow / typical / fast, both modes (ns)
     - +0.404 / +0.209 / +0.098
     - +0.189 / +0.100 / +0.029
   * - standard-cell area (um²), goal at most 910,000
     - 1,000,288
     - 906,852
   * - registers: cells, um², mW
     - 5,896, 374,460, 23.87
     - 5,896, 375,278, 19.95
   * - combinational logic and ties
     - 40,139, 356,332, 5.92
     - 40,181, 357,266, 5.80
   * - clock tree leaf buffers (and dummy loads)
     - 1,662, 31,456, 12.74
     - 963, 21,190, 8.35
   * - clock gates, trunk, branches and delays
     - 582, 20,521, 9.77
     - 712, 24,865, 7.25
   * - repair and port buffers
     - 6,835, 59,706, 6.61
     - 7,255, 67,008, 5.99
   * - spares
     - 4,240, 59,237, 2.29
     - 4,240, 59,237, 2.29
   * - hold cells
     - 5,885, 96,100, 1.76
     - 41, 670, 0.01
   * - antenna diodes
     - 455, 2,477
     - 246, 1,339
   * - SRAM macros (mW)
     - 23.45
     - 23.45
   * - power (mW), goal at most 78
     - 86.40
     - 73.10
   * - clock / sequential / combinational / macro power, sign-off's groups (mW)
     - 22.51 / 26.16 / 14.29 / 23.45
     - 15.60 / 22.24 / 11.80 / 23.45
   * - worst data-pin transition, slow, on sign-off's extraction (``make slew-report``)
     - 2.190 ns (``place10213/A``, behind ``_64477_``, an ``sg13g2_o21ai_1``)
     - 1.150 ns (``output22820/A``), against the specification's 1.263 ns
   * - worst SRAM input transition, slow
     - within the Liberty limit
     - 0.577 ns (``bank[5]`` ``A_DIN[12]``), against 0.5952
   * - clock insertion on extraction, slow (``make final-clock-report``)
     - 2.524 ns, 13 registers over 2.5
     - 2.387 ns (``spare_2_flop_0``), none over; mean 2.141
   * - port registers from the mean, worst
     - 0.224 ns
     - +0.240 ns (``u_measure_path.ingest.write_data[34]_reg``), against 0.25
   * - clock-pin slew, typical
     - 66.5 ps
     - 131.4 ps (``macro_men[3]_reg``), against 150
   * - global-route estimate against sign-off (C1)
     - -0.586 ns (plain estimate, which the stage repaired on)
     - -0.138 ns (merged estimate, which the stage now repairs on); the plain one -0.631
   * - static IR drop, VDD
     - 0.57% (6.9 mV)
     - 0.126% (1.5 mV)
   * - wire length (um)
     - 4,245,887
     - 3,987,121

The ECO stage entered with hold at -0.012 / -0.030 / -0.049 ns and eight endpoints under its 0.02 ns margin (one
scan input, seven port registers, no SRAM input and no register-to-register path), inserted eight hold cells
(131 um²), sized 28 cells for slew and capacitance and routed 192 nets again. The other 33 hold cells come from
the estimates of the tree and global-route stages. Release 1.0's post-route round had found 6,782 endpoints and
inserted 5,868 hold cells.

The static IR drop of release 1.0 was a local spot, not the grid: its 609 nodes under 1.1985 V lay in the top two
rows east of x = 1,300 um and two bands at y = 1,060 and 1,190 um, where 502 cells above y = 2,215 um drew 1.97 mW,
most of them ``sg13g2_dlygate4sd3_1`` hold cells of the bus inputs (``hold28xxx`` and ``hold29xxx``). The same
rows of route-11 hold 423 cells at 0.46 mW, and route-12 reads its worst drop at a clock leaf buffer on the east
edge at half height.

Sign-off
--------

The base (``signoff run signoff/iqc_engine.toml -j 8`` inside ``make signoff``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        4 of 4 items passed
   OPEN  record       14 of 18 items passed
         fail cell_area_um2: 9.0685e+05, recorded as 1.0003e+06 (within 2e+04) [open: ...]
         fail excepted_endpoints: 1930, recorded as 1916 (within 0.02) [open: ...]
         fail power_mw: 73.097, recorded as 86.404 (within 1.73) [open: ...]
         fail wire_length_um: 3.9871e+06, recorded as 4.2459e+06 (within 8.49e+04) [open: ...]
   SIGNOFF OPEN iqc_engine (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, DRC (862 rules of the kit's deck) and LVS among them. ``make correlation`` passed and
``make final-clock-report`` passed at all three corners. The record was open only because ``runs/signoff.csv`` held
release 1.0's figures; ``make record`` then wrote this run's figures, its pending row was removed, and the release
runs below read the same database.

The respin (``make respin-checks``, then ``signoff run signoff/iqc_engine_respin.toml -j 8``) was built on this
run's final database: 161,773 cells, none added, moved or resized; 64 nets routed again, none with a non-orthogonal
segment and none over the antenna ratio; carry-in +1.462 ns at the slow corner without case analysis; the
iteration flags' read paths +0.504 ns setup slow and +0.258 ns hold fast, their set paths +0.270 ns hold fast;
equivalence with the patched RTL (ABC ``cec``: networks are equivalent, 5,610 registers paired by name and 289 by
function); the base-layer XOR clean on nine drawn layers, and failing on a copy with one ``sg13g2_inv_1`` moved by
0.48 um, as it must; the scan shift simulation passes on the respin's netlist; the spare check's two listed misses
(the status clusters keep no unused flop; the two-port centre bands at 131.2 um). The respin step's own timing,
on the platform's nominal extraction rules in a two-corner session, reads -0.010 ns setup and -0.012 ns hold for the
whole design (route-9's respin: +0.208 and +0.100); sign-off's slack check, on its own extraction one corner at a
time, passes at every corner in both modes.

Inside ``make signoff`` the respin's sign-off read SIGNOFF OPEN on the record alone (30 passed), as the base's did.
``make record`` then wrote both runs' figures to ``runs/signoff.csv``, the record row left ``signoff/pending``
(commit 6acdf16), and on that commit, in the same clone and on the same databases:

.. code-block:: text

   signoff run signoff/iqc_engine.toml --release -j 8
   PASS  record       18 of 18 items passed
   SIGNOFF PASS iqc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/iqc_engine_respin.toml --release -j 8
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS iqc_engine_respin: 31 passed; not applicable: rebuilt, levels, faults

Both report.json files give ``"release": true`` and nothing not run. The kit's extra DRC rules were not run, which
sign-off leaves out past 10,000 cells. The second ``make signoff`` invocation (ECO stage to the respin's sign-off)
took 4,105 s of wall time.

Open
----

- The spare rows of release 1.0 stand: the two-port centre bands at 131.2 um against 100 um, and the status
  clusters with no unused flop after the respin.
- Small margins: port register +0.240 ns from the mean against 0.25, clock-pin slew 131.4 ps against 150, SRAM input
  0.577 ns against 0.5952, hold +0.029 ns at the fast corner.
- The respin step's own timing reads -0.010 ns setup and -0.012 ns hold on the platform's nominal extraction rules,
  against +0.208 and +0.100 ns on route-9's respin, while sign-off passes; the cause has not been examined.
- No single ``make signoff`` has run from an empty folder at 859684a or later: the stages through optimization of
  this run were built at 712a51f, whose inputs to them are the same.
