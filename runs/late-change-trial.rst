late-change-trial: both late changes on the placed database
===========================================================

Both late changes of the specification (section Late changes) were tried on the placed database before RTL freeze,
as the design review asks for finding R6. The database is ``place.odb`` of a full rebuild from the working tree
after 89dfd4a, copied with ``place.v`` and ``scan_chains.txt`` to a scratch build folder. The routed database did
not exist yet, so every figure below rests on placement parasitics (``estimate_parasitics -placement``) with the
func constraints as ``flow/setup.tcl`` reads them, and clocks are ideal.

.. code-block:: text

   FLOW_BUILD=<scratch> FLOW_THREADS=4 openroad -exit -no_init eco/round_half_up.tcl     9 s
   FLOW_BUILD=<scratch> FLOW_THREADS=4 openroad -exit -no_init eco/iteration_flags.tcl  10 s

Rounding
--------

``eco/round_half_up.patch`` ties ``round_enable`` in ``rtl/fit_unit.sv`` to 1 and leaves the kept tie-low in
place without a load, as the respin does. ``eco/round_half_up.tcl`` finds the only load of
``u_fit_unit.round_enable`` (pin B of ``_38501_``, a ``sg13g2_nand2_2``) and moves it to the tie-high of the
nearest spare cluster. That is ``spare_118``, 67.8 um away. The cluster ``spare_fit_0``, which the spare script
places beside the coefficient write data, stands about 490 um west of the gate. With the enable a real 1 the
carry-in path is timed without case analysis, and it gives the same slack as the placement stage's run with the
enable at 1 by case analysis, so the 1 ns that the specification asks for holds.

.. code-block:: text

   round: _38501_/B moved to spare_118_tiehi_0 (spare_118_tiehi_0_net), 67.8 um away
   round: carry-in slack 1.110 ns at the slow corner
   round: carry-in slack 5.044 ns at the fast corner

Iteration-limit flags
---------------------

``eco/iteration_flags.patch`` adds ``limit_flags[3:0]`` to ``loop_sequencer``, in the block of the done bits on
the ungated ``clk``. Flag c is set in the finish cycle of a loop on chain c when ``ITERATIONS`` has reached
max(``ITER_LIMIT``, 1) and the residual is not below ``LEVEL``, so it rises with ``DONE[c]``. A fit command never
sets it, because its iteration count is 0. Writing 1 to ``DONE[c]`` clears it, a set in the same cycle wins, and
the core reset clears it. ``reg_file`` shows the flags in ``STATUS[15:12]``.

``eco/iteration_flags.tcl`` runs on the rounded database. It uses the four flops of ``spare_status_0`` and
``spare_status_1`` (chains 0 to 3 in that order), checks that they share the clock net of the done bits, moves
their D inputs off the tie-low and their resets to a nearby core reset net with room for a load, and
leaves scan pins and chain order as they were. The set, clear and read paths take existing nets of the base
netlist, found in ``place.v`` from the registers they come from, and the script stops if any of them is driven by
another cell than the one read there.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - signal
   * - ``_09608_``
     - ``sg13g2_nand3_1``
     - sequencer not in FINISH
   * - ``_09323_``
     - ``sg13g2_o21ai_1``
     - ``iteration`` below the limit
   * - ``_09294_``
     - ``sg13g2_nand2_1``
     - ``residual_value`` not below ``LEVEL``
   * - ``_09701_``, ``_09710_``
     - ``sg13g2_nor2_1``
     - ``active_chain`` is 0, is 2
   * - ``_09715_``, ``_09361_``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - ``active_chain`` is not 1, is not 3
   * - ``_32141_``
     - ``sg13g2_inv_1``
     - ``acc_addr[7:0]`` is 0x05
   * - ``_32171_``
     - ``sg13g2_nor2b_1``
     - register state and read access

Each flag takes a NAND of ``status_write`` and ``control_wdata[c]`` as its keep term and an AND-OR-invert with an
inverter as its next state. A multiplexer in front of each of ``acc_rdata[15:12]`` inserts the flag on a status
read, whose read data are 0 in those bits. The allocator takes the nearest free spare of each kind, which gives
28 spare cells with the rounding change:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - function
   * - ``spare_status_0``
     - 2 flops, 2 NAND2, NOR2, A22OI, A21OI, 2 inverters, MUX2
     - flags 0 and 1, ``STATUS[12]``
   * - ``spare_status_1``
     - 2 flops, 2 NAND2, NOR2, A21OI, 2 inverters, MUX2
     - flags 2 and 3, ``STATUS[13]``
   * - ``spare_107``
     - A22OI, MUX2
     - flag 2, ``STATUS[14]``
   * - ``spare_108``
     - MUX2
     - ``STATUS[15]``
   * - ``spare_106``
     - NOR2, NAND2, 2 inverters
     - shared set term, status read select
   * - ``spare_105``
     - NAND2
     - status read select
   * - ``spare_118``
     - tie-high
     - rounding carry-in

.. code-block:: text

   flags: set paths, worst setup slack 3.486 ns at the slow corner
   flags: set paths, worst hold slack 0.253 ns at the fast corner
   flags: read paths, worst setup slack 1.414 ns at the slow corner
   flags: read paths, worst hold slack 0.260 ns at the fast corner

The worst read path is the existing address decode into ``acc_rdata[15]``, now one multiplexer longer. The path
from a flag flop through its multiplexer has 6.8 ns of slack.

.. list-table::
   :header-rows: 1

   * - slow-corner setup slack (ns)
     - placed base
     - after both changes
   * - carry-in path to ``u_fit_unit.code_sum[16]_reg``
     - 1.694 (1.110 with the enable at 1)
     - 1.110
   * - ``acc_rdata[12]`` to ``acc_rdata[15]``
     - 1.999, 1.806, 2.305, 1.662
     - 1.739, 1.584, 1.819, 1.414
   * - flag flops
     - tied
     - 3.486
   * - ``done[0]``
     - 6.096
     - 5.296
   * - WNS, TNS of the block
     - -0.093, -0.404
     - -0.093, -0.404
   * - hold WNS (ideal clocks)
     - -0.553
     - -0.553

No slew, capacitance or fanout miss is reported before or after. The address decode net, the register read net
and the two reset nets now drive 8 loads each, the Liberty limit.

Equivalence with the patched RTL
--------------------------------

A copy of ``rtl/`` with both patches applied (``patch -p1``) was synthesized with ``flow/synth.tcl``, copied with
only its build folder changed (30 s). ``eco/equivalence.tcl`` compares that netlist with the netlist that
``iteration_flags.tcl`` writes. Gates are read from their Liberty functions, while flops, latches, clock gates and
SRAMs stay black boxes whose pins become the compared points, so the data, clock and reset input of every
register, every SRAM input and every clock gate input is compared, in functional mode with ``scan_en`` and
``scan_mode`` at 0. The spare flops are renamed after the registers they implement from the list that the ECO
script writes. Synthesis of the patched RTL gave other names to 288 flops of the fit unit's ring and to the flop of
the first dropped bit, and ``eco/pair_registers.py`` pairs them by the function of their inputs before the proof.
ABC ``cec`` then compares the two sides point by point.

Its first runs failed on ``acc_rdata[13]`` and ``acc_rdata[15]`` in states where the register file's one-hot
state register had two bits set, which synthesis may treat in any way. The check now feeds that register from a
decoder of its five valid codes on both sides.

.. list-table::
   :header-rows: 1

   * - compared netlists
     - result
     - time
   * - base synthesis against ``place.v``
     - PASS
     - 41 s
   * - both patches against the netlist after both scripts
     - PASS
     - 54 s
   * - rounding patch against the netlist after ``round_half_up.tcl``
     - PASS
     - not recorded
   * - flag patch against the flags applied to ``place.odb`` alone
     - PASS
     - not recorded
   * - both patches against the flags without the rounding change
     - FAIL, ``u_fit_unit.code_sum[0]_reg.D``
     - not recorded
   * - both patches against ``place.v``
     - FAIL, 16 unmatched points (the flag registers)
     - 17 s
   * - both patches against a copy with the chain selects of flags 0 and 2 swapped
     - FAIL, ``u_loop_sequencer.limit_flags[2]_reg.D``
     - 48 s

.. code-block:: text

   pair registers: 5610 by name, 289 by function, 0 synthesized and 0 changed left without a partner
   Networks are equivalent.  Time =     2.68 sec
   equivalence: PASS

``scripts/scan_shift_sim.py`` on the netlist after both changes passed (8 chains, 1,046 cycles, 42 s), so the
spare flops still shift in their chains.

Bench
-----

``eco/iteration_flags_bench.patch`` adds the bench run ``limits``. It stops a loop on chain 2 at ``ITER_LIMIT`` 1
with ``LEVEL`` 0 and expects ``DONE[2]`` and flag 2, clears both by writing 1 to ``DONE[2]``, then runs a loop on
chain 3 that converges at its limit and a FIT on chain 0, and expects their done bits without a flag. The bench
was built with Verilator against the RTL copies and against netlists with cells from the kit's Liberty functions,
the bench's own clock gate model and the kit's SRAM models.

.. list-table::
   :header-rows: 1

   * - design
     - runs
     - result
   * - RTL with the flag patch
     - the nine runs of the bench
     - all pass
   * - RTL with both patches
     - ``limits``, ``regmap``
     - pass
   * - RTL without the patches
     - ``limits``
     - FAIL, ``STATUS`` reads 00080004
   * - netlist after both scripts
     - ``limits``, ``regmap``, ``lanes``, ``resets``, ``capture``, ``passthrough``, ``stalls``
     - pass, ``limits`` in 4.8 s
   * - netlist after both scripts
     - ``fit``, ``links``, ``workload``
     - FAIL on link words and stored codes only
   * - netlist with the chain selects of flags 0 and 2 swapped
     - ``limits``
     - FAIL, ``STATUS`` reads 00081004
   * - ``place.v``
     - ``limits``
     - FAIL, ``STATUS`` reads 00080004

The ``fit``, ``links`` and ``workload`` runs compare the link words with the truncating model, so every miss is a
code 1 above the truncated one (2 or -1 in later iterations of the loop, whose codes then differ). With the ``fit``
run's comparison moved to the rounding words that ``fit_case_N.hex`` already holds, ``fit`` passes on the RTL with
both patches, so the rounding matches the model's round half up on all six fit cases. The respin needs that
change, and a loop case generated with rounding for ``workload`` and ``links``, as a test patch.

Not done
--------

The scripts have not been run on the routed database, where each needs incremental global routing, the wires of
the touched nets destroyed and detailed routing. The respin's own sign-off configuration with its [frozen] table
does not exist yet, and neither does the base-layer XOR. The test patch for the rounding change is not written,
``limits`` is not yet among the bench runs of ``design.json``, and no make target applies the patches. The
interface specification still shows ``STATUS[15:12]`` as reserved. The flag tests the limit again in the finish
cycle, so a write of ``LEVEL`` or ``ITER_LIMIT`` that lands in the one cycle between the test and the finish
decides the flag, and the specification does not state that case yet. The script finds the decoded nets by the
names that synthesis gave them, so a different synthesis of the frozen RTL needs that table read again from
``place.v``. The equivalence check takes the register file's state register as one-hot by name.
