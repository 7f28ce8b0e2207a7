power-1: clock gating of the measurement banks
==============================================

Route-9's sign-off power at the typical corner on the bench's workload is 86.4 mW, against release 1.1's goal of
78 mW. Its instance powers put 5.25 mW in the 1,108 registers of the measurement banks, all of them on the free
clock. Nearly all of it is internal power at the clock pins, and the switching power of their outputs is almost
nil, because the banks are idle in most cycles. Six of the eight bank SRAMs draw 0.1 uW each, and the two banks of
chain 1, which the workload sweeps, 1.4 uW each. The largest groups in the report:

.. code-block:: text

   registers        count  total (mW)  internal (mW)  switching (mW)
   macro_din          256     1.359        1.358          0.0002
   bank_data          256     1.280        1.277          0.0027
   macro_addr          64     0.317        0.317          0.0004
   shift_tone_*,
   shift_mirror_*     152     0.631        0.630          0.0004
   bin_tone_*,
   bin_mirror_*       146     0.600        0.600          0.0004
   rb_rdata            32     0.160        0.159          0.0003
   fb_rdata            32     0.132        0.132          0.0002

A register of the same type behind a lane's ``hold_gate``, which opens once a slot, reads 0.381 uW on average (864
``result_sums`` registers) against 4 to 5 uW on the free clock.

Change
------

Every register of the banks now stands behind one of six clock gates (``clock_gate``, with ``scan_en`` as test
enable), and no logic is added on any data path. The output registers stay at the macro pins with nothing in front
of them. The specification's section on the measurement banks gives the enables. The table gives the registers of
each gate in the synthesized netlist and the cycles in which it was open in the workload run of the locked bench
(362,757 cycles, counted by a monitor bound to ``measure_banks`` in a Verilator build of the bench, outside the
repository):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open cycles
     - open
   * - ``result_gate``
     - 418
     - 1,844
     - 0.51%
   * - ``chain[1].bank_gate``
     - 150
     - 10,777
     - 2.97%
   * - ``chain[0]``, ``chain[2]``, ``chain[3].bank_gate``
     - 150 each
     - 17 each (core reset only)
     - 0.005%
   * - ``return_gate``
     - 90
     - 15,376
     - 4.24%

The failing cases worked through for the change are finding P1 of the design review: the output register left shut
at the edge that takes a read's data, a memory enable or valid bit left standing while its gate is shut, accesses
of one chain back to back, register-port reads refused by lane writes and fit reads, write-through, reset at time
zero and in mid-access, scan shift and capture, and the capture and freeze paths, which do not pass through the
banks. The bank gates open on the requests rather than the grants, since a request is refused only while the same
chain is held and the gate is open anyway. This keeps the arbiter out of the enable path.

To see which terms of the enables the locked bench covers, four scratch copies of the gated RTL, each with one term
removed, were run with ``signoff run --only design,bench`` (not committed):

.. list-table::
   :header-rows: 1

   * - term removed
     - bench
     - first error
   * - read data at the macro outputs (``read_data_ready``) from the bank gates
     - FAIL, 5 of 13 items
     - ``tone bank of chain 1 word 0 is 00000000, expected fe79e888`` (workload)
   * - ``fit_valid_4`` and ``reg_valid_4`` from the return gate
     - FAIL, 10 of 13 items
     - ``RESIDUAL after the loop: read 011 gave 10002204, expected 000004f2`` (workload)
   * - memory enables from the bank gates
     - PASS
     - none, since the macro repeats the last write or read of the same word
   * - core reset from all six gates
     - PASS (and XCHECK PASS)
     - none, since the bench's synchronized reset falls with an event

The last two terms therefore rest on the argument in finding P1 alone. Without the memory enables a bank would stay
enabled after its last access and draw access power in every cycle. Without the reset term a gated register that
starts from a random state in gate-level simulation, with its gate shut and the reset already low, would keep that
state.

Results
-------

Every command ran in this worktree with at most two threads. The columns compare the RTL of release 1.0 (main,
unchanged since the RTL freeze) with the gated RTL. Main's coverage and mutant runs were made on an exported copy
of main.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 RTL
     - gated RTL
   * - ``signoff run --only lock,design,bench`` (all runs of the locked bench)
     - PASS (``--only design,bench`` on the exported copy), sweep 90,112 cycles for 88 slots
     - PASS, 13 of 13 bench items, sweep 90,112 cycles for 88 slots, 18 s
   * - ``make model-test cases xcheck lane-counts``
     - not run on the unchanged RTL
     - pass: 27 model tests, cases unchanged, XCHECK PASS, workload and lanes at three and five lanes, 1 min 42 s
   * - mutants, ``-j 2``
     - 86.7% of all, 85% of control
     - 86.7% of all, 85% of control, 336 s
   * - coverage
     - 99.559% of lines (1,580 of 1,587), 98.973% of branches (964 of 974)
     - 99.559% of lines (1,580 of 1,587), 98.973% of branches (964 of 974), 16 s
   * - ``signoff run -j 2 --only size,gatesim`` on the synthesized netlist
     - not run
     - size PASS (39,075 cells). gatesim: all 36 runs on the synthesized netlist pass (nine runs from three
       random starts and from all ones), and the item for the final netlist fails because no layout exists, 106 s
   * - ``make synth``: cells (13 macros included)
     - 39,040
     - 39,088 (+48)
   * - ``make synth``: standard-cell area
     - 594,070.6 um²
     - 594,963.2 um² (+892.6, +0.15%)
   * - clock gates, flip-flops on the free clock (synthesized)
     - 11, 2,178
     - 17, 1,070

The six gates take 185 um² and the enable logic the rest. Synthesis maps the design with one ABC pass, so cell
counts of other modules moved by a few cells as well. The flip-flop count is unchanged (5,895), so scan replacement
adds the same area as before, and the synthesized scan netlist should grow by the same 893 um² from route-9's
679,711 um². That figure was not made, since no flow stage after synthesis was run.

Estimated saving
----------------

The estimate takes route-9's power of each gated register and scales the part above the gated floor of 0.381 uW by
the fraction of cycles in which its gate was open. The gate cells add about 2 uW each, as the rarely opened gates of
route-9 do.

.. list-table::
   :header-rows: 1

   * - registers
     - route-9 (mW)
     - gated, estimate (mW)
   * - result pipeline and slot tags (418)
     - 1.746
     - 0.167
   * - bank registers of chain 1 (150)
     - 0.713
     - 0.077
   * - bank registers of chains 0, 2 and 3 (450)
     - 2.370
     - 0.171
   * - read returns (90)
     - 0.425
     - 0.051
   * - six clock gates
     - 0
     - about 0.012
   * - total
     - 5.254
     - 0.478

The estimated saving is 4.8 mW at the typical corner on the bench's workload. The clock tree should also save
power, since the leaf buffers behind the new gates stand still while their gate is shut. At fanout 8 these 1,108
registers take about 139 leaves, which drew about 11.3 uW each in route-9 (1.6 mW in all). How much of that is saved
depends on the tree built for the gated branches, so it is not counted here.

Not run or unchecked
--------------------

- No flow stage after synthesis was run. The layout, the tree of the six new gated branches, the timing of the gate
  enables and sign-off power are not known. The bank gates stand at the bank channels, and their enables come from
  the same sources as bank control, which held route-9's worst setup path (``macro_ren[3]``, +0.344 ns). The ICG's
  enable check is earlier than the register's by the gated branch's insertion.
- Hold at the bank inputs depends on the clock arrival at the input registers, which now sit behind a gate. The
  macros need up to 0.92 ns of hold, which the cts stage repairs on the data paths.
- Scan insertion, the scan shift simulation through all eight chains, ``gatesim`` on a final netlist, and
  ``equiv``, ``rtl``, ``structure`` and ``crossings`` of sign-off were not run.
- The register counts and the clock-tree figures in the specification's clock-tree section (11 gates, 2,506 free
  registers, 1,108 of them in the banks) describe run tree-1 and do not yet include this change.
