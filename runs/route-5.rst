route-5: the closure changes from the floorplan
===============================================

Route-5 (commit d6b8227, 14 threads) is the first run from the floorplan with the global-route estimate on
sign-off's layer values (``runs/correlation-1.rst``), the clock tree from the floorplan (``runs/cts-2.rst``), every
legalization clearing the corridor, spare cells dont_touch from the tree on, setup repair with buffering in two
rounds at global route, and the post-route repair stage in the chain (``runs/eco-1.rst``).

Global route
------------

The first attempt stopped in the global-route stage:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_166_flop_0/SCD' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_measure_path.measure_banks.bank_data\[106\]

A bank data net has a spare flop's scan input among its loads. The spare flops are now released for each repair
command after the tree and resized back after it (``spares_released`` in ``flow/hold.tcl``); none was resized.

.. list-table::
   :header-rows: 1

   * - step of the global-route stage (global-route parasitics, slow)
     - WNS (ns)
     - TNS (ns)
   * - before repair
     - -11.681
     - -581.1
   * - repair round 1, routed again
     - -4.878
     - -41.9
   * - repair round 2, routed again
     - -4.227
     - -35.2
   * - hold repair and antenna diodes, stage's last report
     - -3.797
     - -29.8

The worst endpoints are the bank write registers at the SRAM pins:

.. code-block:: text

   u_measure_path.measure_banks.macro_ren[1]_reg/D (sg13g2_sdfrbpq_1)   10.07   13.87   -3.80 (VIOLATED)
   u_measure_path.measure_banks.macro_din[33]_reg/D (sg13g2_sdfrbpq_1)   10.07   13.27   -3.20 (VIOLATED)
   u_measure_path.measure_banks.macro_addr[12]_reg/D (sg13g2_sdfrbpq_1)   10.07   13.06   -2.99 (VIOLATED)

On ``macro_ren[1]`` an ``sg13g2_o21ai_1`` drives 483 fF with 7.1 ns of slew into a ``wire`` buffer that repair put
on the far side of the stack. Repair places its buffers on Steiner estimates, and the routed net then detours round
the macros; the second round did not take that net, although its capacitance is above the 300 fF limit. This is
item C4 of the closure work and is open.

Detailed route and post-route repair
------------------------------------

Detailed routing took 1,105 s, from 57 markers in the last rounds to none, with 105 nets over the antenna ratio.
The post-route stage's extraction, as sign-off's, read before repair:

.. code-block:: text

   eco 0: setup -4.171 ns tns -28.000 ns, hold slow/typ/fast -0.677/-0.618/-0.547 ns, shift hold fast -0.547 ns, slew 57 cap 24, antenna nets 105

against 350 slew and 214 capacitance misses on route-3, so the estimate change took most of the electrical misses
at their cause.

The first post-route round stopped after its setup repair (-4.171 to -2.841 ns on the stage's extraction, before
hold repair and routing):

.. code-block:: text

   eco: 98 chained rebuffers removed
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global-route stage no longer removes chained rebuffers (``remove_buffers`` crashes once the design is routed
globally), so route-5 brought 98 of them into the post-route stage, where eco-1 on route-3 had none. Removing them
inside the incremental route fails the same way, so they stay there too. Several long read-mux nets could not be
rebuffered (``RSZ-0075 makeBufferedNet failed``), and ``macro_ren[1]`` stayed the worst endpoint.

With the chains kept, the round repaired, routed every signal net again in 17.6 minutes with no marker, and then
stopped in its first antenna repair:

.. code-block:: text

   [INFO ANT-0002] Found 117 net violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_measure_path.ingest.read_data\[71\]

The stage makes the nets of the spare cells dont_touch for repair_design, and a diode on such a net cannot be
connected. The antenna repair must release those nets as hold repair does. The round's figures after routing were
not reached, so route-5 has no routed repair result, no final database and no sign-off run. The databases of
route-3 remain the last ones signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (signed off)
     - route-5 (post-route stage's extraction, before repair)
   * - setup WNS / TNS, slow (ns)
     - -2.622 / -57.5
     - -4.171 / -28.0
   * - hold slow / typical / fast, func (ns)
     - -0.378 / -0.393 / -0.381
     - -0.677 / -0.618 / -0.547
   * - slew / capacitance misses, slow
     - 350 / 214
     - 57 / 24
   * - antenna nets
     - 89
     - 105
   * - router markers
     - 0
     - 0
