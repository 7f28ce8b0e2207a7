place-1: first placements on the designed floorplan
===================================================

Seven runs took the whole design, LANES = 3, from synthesis through global and detailed placement with the flow in
``flow/`` (OpenROAD 26Q2, 8 threads, slow 1.08 V 125 C Liberty, 5% derates, 0.25 ns setup uncertainty, scan flops
in, placement parasitics). Each run changed what the previous one showed to be the cause of its worst paths or
failures. Run place-1e ran from commit 92438c8, place-1f from 1069c95 and place-1g from e44c305. The others ran from
the working tree between the commits named below.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - placed WNS (ns)
     - placed TNS (ns)
     - rounding carry-in at 1 (ns)
     - worst read-net load (fF)
   * - place-1a
     - corridor 250 um, hard; layer adjustments before placement
     - not reached
     - not reached
     - not timed
     - not timed
   * - place-1b
     - corridor 150 um; Han-Carlson adders; accumulator product pre-negated (146f347)
     - -1.333
     - -9.17
     - -1.284
     - 161 (at global placement)
   * - place-1c
     - buffer chains removed; multiplier in two stages (5742811)
     - -0.122
     - -0.43
     - not repaired
     - 89.6
   * - place-1d
     - read registers at their pins; edge rows; spare clusters (c04d511)
     - -0.022
     - -0.13
     - +0.127
     - 18.7
   * - place-1e
     - update add split at bit 17; prefix adders kept in the fit unit (92438c8)
     - -0.089
     - -0.98
     - +1.300
     - 18.8
   * - place-1f
     - bank inputs registered at the pins; a buffer at every port; corridor cleared of logic
     - -0.038
     - -0.93
     - +1.244
     - 20.1
   * - place-1g
     - bank words rounded over two cycles; fixed cells kept fixed in legalization
     - -0.092
     - -0.092
     - +1.227
     - 20.1

place-1a stopped in detailed placement on 30 buffers that global placement had left inside the 250 um corridor
next to the east pins, which a hard blockage kept them from leaving. Global placement also saw 27.6% of its tiles
overflowed, because the routing-layer adjustments meant for global routing were already set and the corridor took
545,000 um² from the logic. The adjustments moved to the global-route stage, the corridor narrowed to the 150 um
that the pass-through bus needs (256 tracks at 0.48 um), and detailed placement may now move a cell up to 500 um.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 17454 (27.60%)
   [ERROR DPL-0036] Detailed placement failed.

place-1b placed, and its global route had no overflow (run groute-1 below). Its worst paths were the fit unit's
66-bit accumulator, whose add and subtract logic sat in front of the adder, and its 19 x 18 product. The first was
fixed by gating and negating the multiplier's first operand at issue, so the accumulator adds the product directly.
The product path ended in a run of nine ``rebuffer`` cells, 1.1 ns in all, that timing repair had strung onto it:

.. code-block:: text

   0.054 0.000 3.934 ^ rebuffer21508/A (sg13g2_buf_1)
   ...
   worst slack max -1.333

Placement now removes every rebuffer that drives only another rebuffer after repair and repairs again by sizing,
and the multiplier forms two partial products in one stage and adds them in the next.

place-1c was within the target of -0.41 ns. Its worst endpoints were the delay lines' read registers, which
global placement had pulled up to 500 um from their pins towards the lanes (89.6 fF on a 64 fF pin). The floorplan
now places every SRAM read register in the channel row at its pin. The rounding carry-in path was not yet timed
with the enable at 1.

place-1d repaired with the enable at 1 and reached +0.127 ns there. The path was a 34-bit ripple, because Yosys's
generic ABC pass had folded the Han-Carlson tree back into a ripple chain before the Liberty mapping. A trial of
the fit unit alone (build/abc, not committed) gave 4.10 ns for the low half with the generic pass and 3.40 ns
without it. The update is now split at bit 17 over two cycles, the generic pass skips the fit unit, and placement
repairs the carry-in path against a limit 1 ns short of the period.

place-1e met the target at placement, but its global route (groute-1e) read -4.61 ns on the path from the fit
unit's bank-fetch register to a bank's address. The single-port macro's setup time at the slow corner is 3.92 ns,
and the routed wire from the arbiter's mux added 2.03 ns:

.. code-block:: text

   2.03 8.58 v u_measure_path.measure_banks.bank[2].memory.macro/A_ADDR[6] (RM_IHPSG13_1P_256x32_c2_bm_bist)
   -3.92 3.97 library setup time
   -4.61 slack (VIOLATED)

groute-1e also had 354 overflowed edges, most on Metal4 and Metal5. The banks now register every macro input, and
the floorplan places those registers at their pins with the read registers nearest the macro.

place-1f also puts a buffer at every port (``buffer_ports``), which sign-off's electrical check asks for, and moves
any logic that legalization leaves in the corridor just west of it.

.. code-block:: text

   place: 6 cells moved out of the corridor
   read nets: worst load 20.1 fF, worst slack 0.615 ns
   rounding carry-in: slack 1.244 ns with the enable at 1
   worst slack max -0.038
   tns max -0.933
   Design area 1849319 um^2 57% utilization.

place-1g follows from the clock-tree runs in ``cts-1.rst``: the banks' rounding stage now takes two cycles, and
legalization keeps the registers at the SRAM pins where the floorplan put them. Its placed design holds 55,454
instances: 13 macros, 46,044 logic and tie cells, 5,697 buffers from port buffering and repair, and 3,700 spare
cells in 185 clusters (place-1f: 56,112, 45,867, 6,532 and 3,700). ``scripts/check_floorplan.py``,
``scripts/check_spares.py`` and ``signoff run --early`` passed on both. The floorplan check was seen to fail on a copy of place-1e with the
coefficient SRAM moved 5 um and a register moved into the corridor (three failures). The spare check was seen to
fail on copies with a cluster removed, a gate removed and a flop's reset untied.

The clock-tree trials are recorded in ``cts-1.rst``.
