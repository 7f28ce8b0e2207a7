route-11: release 1.1's flow with the bank clock gates
=======================================================

Route-11 is route-10's flow with the clock gating of the measurement banks (run power-1) and a second reach for the
corridor's legalization, which the new netlist needed: placement stopped with ``[ERROR DPL-0036] Detailed placement
failed`` on ``u_reg_port.reg_rdata[13]_reg`` and ``u_reg_port.cross_wdata[16]_reg``, two flops moved out of the
corridor into full rows, and the corridor clearing now tries again with 300 um of reach where 100 um finds no site.
It ran from synthesis to GDS in one build folder at ``FLOW_THREADS=6``, at commit ed52215 of the branch that became
release 1.1's, then the whole sign-off of the base, ``make correlation`` and ``make final-clock-report``. The
global-route stage's corridor clearing after the antenna diodes (commit 980a6c6) is not in it, and neither is the
respin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (release 1.0)
     - route-10
     - route-11
   * - setup, slow (ns)
     - +0.344
     - +0.351
     - +0.303 (+2.307 typical, +2.769 fast)
   * - hold, slow / typical / fast, both modes (ns)
     - +0.404 / +0.209 / +0.098
     - +0.137 / +0.072 / +0.017
     - +0.197 / +0.099 / +0.033
   * - standard-cell area (um²)
     - 1,000,288
     - 901,379
     - 906,514
   * - logic, registers, ties / repair and port buffers / clock tree / spares (um²)
     - 738,599 / 59,565 / 44,311 / 59,237
     - 732,141 / 64,854 / 43,253 / 59,237
     - 733,081 / 66,848 / 45,476 / 59,237
   * - hold cells
     - 5,885, 96,100 um²
     - 30, 490 um²
     - 50, 816 um²
   * - power, typical corner, workload (mW)
     - 86.40
     - 82.40
     - 73.14
   * - registers / SRAMs / clock tree / repair / logic / spares, by instance (mW)
     - 23.87 / 23.45 / 22.47 / 6.61 / 5.96 / 2.29
     - 25.18 / 23.45 / 19.64 / 5.95 / 5.88 / 2.29
     - 19.97 / 23.45 / 15.55 / 6.02 / 5.86 / 2.29
   * - clock / sequential / combinational / macro power (mW)
     - 22.51 / 26.16 / 14.29 / 23.45
     - 19.68 / 27.47 / 11.79 / 23.45
     - 15.60 / 22.26 / 11.83 / 23.45
   * - slew over a limit at sign-off
     - none
     - 2 pins
     - none
   * - worst clock insertion on extraction, slow (ns)
     - 2.524
     - 2.569
     - 2.504, 16 registers over 2.5

The bank gates took 5.2 mW from the registers and 4.1 mW from the clock tree, whose gated branches now idle with
their registers, against the 4.8 mW that power-1 estimated for the registers alone. The ECO stage entered with five
hold endpoints under its 0.02 ns margin (four port registers, one scan input), inserted five hold cells (82 um²) and
routed 182 nets again; the other 45 hold cells came from the estimates of earlier stages. The global-route stage
found 34 failing endpoints on the merged estimate and inserted 24 buffers.

Stage wall times at 6 threads: synthesis 20 s, floorplan 12 s, global placement 289 s, placement 151 s, clock tree
180 s, cts 28 s, global route 247 s, detailed route 1,625 s, optimization 2,580 s, ECO 691 s.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        4 of 6 items passed
         fail pending/cell_area_um2: nothing fails under the pending row iqc_engine*:goals:cell_area_um2: remove the row
         fail pending/power_mw: nothing fails under the pending row iqc_engine*:goals:power_mw: remove the row
   FAIL  record       14 of 18 items passed
         fail cell_area_um2: 9.0651e+05, recorded as 1.0003e+06 (within 2e+04)
         fail excepted_endpoints: 1928, recorded as 1916 (within 0.02)
         fail power_mw: 73.145, recorded as 86.404 (within 1.73)
         fail wire_length_um: 3.9835e+06, recorded as 4.2459e+06 (within 8.49e+04)
   SIGNOFF FAIL iqc_engine (not signed off): 28 passed; failed: goals, record

The run's branch still listed both goals as pending, and both are met: 906,514 um² against 910,000 and 73.1 mW
against 78. The rows are removed. The record check holds runs/signoff.csv, which keeps route-9's figures until the
run that release 1.1 signs off is recorded. Every other check passes, DRC, LVS, antenna and the electrical limits
among them. The worst clock-pin slew is 136.2 ps at the typical corner, against 65.6 ps on route-10 and the
specification's 150 ps, on the gated branches of the banks. Static IR drop reads 0.12% (route-10 0.12%, route-9
0.57%) at the same 613 feed points; the cause of the change from route-9 has not been examined. ``make correlation``
reads the merged estimate +0.040 ns from sign-off (C1 met) and ``scripts/check_floorplan.py`` passes on the final
database.

Open
----

The final clock report finds 16 registers over the 2.5 ns insertion target at the slow corner on extraction, the
latest ``bank_data[160]_reg`` at 2.504 ns behind its bank gate. The respin has not been built on route-11, the run
was not made from a fresh clone, and route-11 ran at 6 threads, so its figures are not those of ``FLOW_THREADS=14 make
signoff``.
