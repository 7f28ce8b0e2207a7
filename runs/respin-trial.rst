respin-trial: both late changes on the routed database of route-3
===================================================================

The metal respin was built by make from the final routed database of route-3 (commit 19e3744), copied with its
stage hashes into a scratch build folder. ``make respin`` traces the decoded nets in that
database, runs ``eco/round_half_up.tcl`` and then ``eco/iteration_flags.tcl`` in one session of
``eco/respin.tcl``, routes the touched nets and writes the respin's database, DEF and netlist under
``build/iqc_engine_respin``. ``make respin-checks`` then streams its GDS, synthesizes a patched copy of the RTL and
runs the carry-in report, the equivalence check, the base-layer XOR, the moved-cell XOR, the scan shift
simulation and the spare check. The
route-3 database is only a stand-in for the base: it misses setup by 2.6 ns and has not been through the post-route
repair, so its timing figures below are not the base revision's.

.. code-block:: text

   FLOW_THREADS=4 make -k respin-checks     trace 3 s, respin 568 s, checks about 4 minutes

The last run was on the scripts of 10271f5. Earlier runs of the same changes, in 489 s at four threads and in 654 s
at three, gave the same DEF, and the sign-off groups below ran on that database.

Connections
-----------

``eco/trace_nets.py`` finds each decoded net of the base that the flags take by its function of the registers
that the RTL names, simulated in the database from the kit's Liberty functions. Inputs of up to 16 bits are
tried exhaustively and wider ones with 4,096 random vectors, half of them near the compare's edge. Registers that
reset to 1 are stored inverted by synthesis and are read so. Where several nets compute a signal, the one with the
fewest loads is taken, and one already at the fanout limit of 8 stops the stage. The REGISTER bit of the register
file's one-hot state is found as the flop that idle loads on a valid access to the register region.

.. list-table::
   :header-rows: 1

   * - signal
     - function of
     - net in route-3
   * - sequencer not in FINISH
     - ``u_loop_sequencer.state``
     - ``_09608_``, NAND3
   * - iteration below the limit
     - ``iteration``, ``u_reg_file.iter_limit``
     - ``_09323_``, O21AI
   * - residual not below the level
     - ``residual_value``, ``u_reg_file.level``
     - ``_09294_``, NAND2
   * - chain 0, not 1, 2, not 3
     - ``active_chain``
     - ``_09701_``, ``_09715_``, ``_09710_``, ``_09361_``
   * - register address 0x05
     - ``u_reg_bridge.acc_addr[7:0]``
     - ``_32141_``, INV, 7 loads
   * - REGISTER state and read
     - ``u_reg_file.state[3]``, ``acc_write``
     - ``_32171_``, NOR2B

The rounding script finds the carry-in gate as the only load of ``u_fit_unit.u_round_tie.u_tie`` and moves its input
to ``spare_118_tiehi_0``, 26.4 um away. The flags take the four flops of ``spare_status_0`` and ``spare_status_1``,
which the script checks to be clocked from ``clk`` through tree buffers alone, as the done bits are.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
   * - ``spare_status_0``
     - 2 flops, 2 NAND2, NOR2, A21OI, A22OI, 2 inverters, MUX2
   * - ``spare_status_1``
     - 2 flops, 2 NAND2, NOR2, A21OI, 2 inverters, MUX2
   * - ``spare_106``
     - NOR2, 2 NAND2, 2 inverters
   * - ``spare_107``
     - A22OI, MUX2
   * - ``spare_108``
     - MUX2
   * - ``spare_118``
     - tie-high

Routing
-------

The session records the pins of every net, starts incremental global routing, makes both changes, destroys the
wires of the 66 nets whose pins changed and ends incremental global routing. Nets with an oblique wire segment,
which the detailed router cannot read back (DRT-1010 after the post-route repair stage), would be routed again as
well; route-3 has none. Detailed routing left 308 markers after its first pass, 130 and 133 after the next two
and none after the fourth. No rerouted net breaks the antenna rule, so the jumper repair did not run. The 89
antenna nets that sign-off finds are the base's, and none of them was rerouted. The filler step placed no cell,
and the list of cells with their masters, places and orientations is the base's.

.. code-block:: text

   respin: 66 nets rerouted
   respin: 0 nets with a segment that is not orthogonal
   [INFO DRT-0199]   Number of violations = 0.
   respin: 0 antenna violations on the rerouted nets
   [INFO DPL-0001] Placed 0 filler instances.
   respin: 157990 cells, none added, moved or resized

Sign-off's frozen check counts 147 rerouted nets. Compared in the DEF, 119 nets have other wiring than in the base:
the 66 touched nets and 53 neighbours, 28 of them clock nets, that the detailed router moved. Another 39 clock nets
differ only in the taper flag of their vias.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco/equivalence.tcl``, patched RTL synthesized against the respin's netlist
     - PASS, ABC ``cec`` in 2.1 s
   * - ``scripts/base_layer_xor.py``, base GDS against the respin's
     - PASS, 256 kit layers off the metal stack, 9 drawn, no difference
   * - the same against the respin's GDS with one inverter moved by a site
     - FAIL as it must, on Activ, GatPoly, Cont and pSD
   * - ``eco/respin_timing.tcl``, carry-in without case analysis
     - FAIL, 0.893 ns at the slow corner against 1 ns
   * - ``scripts/scan_shift_sim.py`` on the respin's netlist
     - PASS, 8 chains, 1,046 cycles
   * - ``scripts/check_spares.py --tree --respin``
     - FAIL, see below

The XOR takes the kit's layer table (``sg13g2.lyp``) and compares every layer and purpose in it whose layer number
the kit's stream map (``sg13g2.map``) does not give to Metal1 to TopMetal2 or Via1 to TopVia2. That is the front
end, contacts, wells, implants and marker layers. A GDS layer found in neither file stops it.

Sign-off of the respin configuration ran with ``--only`` on the respin's database (``build/signoff/respin-4``,
``respin-4-layout``, and ``respin-3-bench`` on the patched RTL):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, structure, crossings
     - PASS
   * - equiv, against the resynthesized patched RTL
     - PASS, 6 of 6
   * - rtl, against the patched RTL
     - PASS, 7 of 7, with 80 of 20,708 points on 20,000 random cycles
   * - frozen: ports, placement, base_layers, pins, pin_order, outline, clock_tree
     - PASS, 7 of 7
   * - goals
     - cells added, removed, moved and resized all 0, PASS. The locked goals on cycles per slot and die area
       need figures from groups that were not in the same run.
   * - placement, routing
     - PASS
   * - antenna
     - FAIL, the base's 89 nets, worst ratio 264.9
   * - design, bench
     - 11 of 14. ``limits``, ``regmap`` and the other runs pass, ``workload``, ``fit`` and ``links`` fail on
       link words one code above the truncating model's.

Trial fixes
-----------

The first trace, with 512 random vectors, took the decode of register address 0x0B for 0x05, and the project's
equivalence check failed on ``acc_rdata[13]`` and ``acc_rdata[15]``. Inputs of up to 16 bits are now tried
exhaustively.

Sign-off's equiv then failed on ``acc_rdata[15:12]``. It compares next states for every code of the register
file's state register, and synthesis treated the codes outside the one-hot set differently from the multiplexer of
the respin. The flag patch now takes ``STATUS[15:12]`` from the flags by a separate status-read term after the
register multiplexer, as the respin wires it, and equiv passes. Behaviour on a register read is unchanged.

Timing
------

``eco/respin_timing.tcl`` extracts the respin as the post-route repair stage does (kit via resistance, nominal
rules, capacitance 12% up and down) and times without case analysis.

.. code-block:: text

   carry-in: _38501_, slack 0.893 ns at the slow corner, no case analysis
   flags: set paths, worst setup slack 2.446 ns at the slow corner
   flags: set paths, worst hold slack 0.257 ns at the fast corner
   flags: read paths, worst setup slack -0.364 ns at the slow corner
   flags: read paths, worst hold slack 0.248 ns at the fast corner

The carry-in path is the base's. Route-3 gave it 1.149 ns at global route with the enable at 1, and extraction
takes 0.26 ns more. The read data registers ``acc_rdata[15:12]`` lose about 0.35 ns to the multiplexer on capture
reads from the delay lines, which already cross the die:

.. list-table::
   :header-rows: 1

   * - slow-corner setup slack (ns)
     - route-3, sign-off extraction
     - respin, own extraction
   * - ``acc_rdata[12]``
     - 0.344
     - -0.018
   * - ``acc_rdata[13]``
     - 0.506
     - 0.096
   * - ``acc_rdata[14]``
     - 0.224
     - -0.364
   * - ``acc_rdata[15]``
     - 0.613
     - 0.180

The base must therefore keep 1 ns on the carry-in and about 0.5 ns on the data inputs of ``acc_rdata[15:12]``
after extraction.

Spares after the respin
-----------------------

.. code-block:: text

   used: 28 spare cells in 6 clusters by the respin
   spares: 212 clusters, 58761 um2, 6.68% of the 880055 um2 of non-spare standard cells
   coverage: 132462 core points on a 5 um grid, worst outside macros 90.9 um at (865.0, 1818.2)
   FAIL flops: spare_status_0 keeps 0 unused flops of 2 after the respin
   FAIL flops: spare_status_1 keeps 0 unused flops of 2 after the respin

The unused spares meet the area target and, outside the two-port macros, the reach. The two-port centre bands stay
at 131.2 um, and the two status clusters keep no spare flop. The base's misses remain: 424 spare flops are not
dont_touch after the tree, and two are PLACED.

Not run
-------

The whole sign-off of the respin was not run: gatesim, coverage, mutants, the timing groups, grid, power, IR drop
and the decks are open. The bench's rounding patch (``eco/round_half_up_bench.patch``, applied after the rounding
patch) sets ``ROUND_ENABLE`` in the patched model and carries the loop case generated with it, in which 72 of the
192 link words of chain 1 differ from the truncating loop. The fit and links runs compare the rounding words of the
fit cases. Design and bench on the patched RTL now pass 14 of 14 (``build/signoff/bench-1``). The same bench on the
RTL without the rounding patch fails ``workload``, ``fit`` and ``links`` on link words one code below the rounding
model's, 11 of 14 (``build/signoff/bench-fault-1``), and the base bench still passes 13 of 13 on the truncating
words (``build/signoff/base-bench-1``). The jumper antenna repair and the oblique-wire step did not trigger and are
untested. Other nets are not held during detailed routing, so the router moved 53 of them, 28 clock nets among them.
