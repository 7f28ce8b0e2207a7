Post-route repair: eco-1
========================

The eco stage (``flow/eco.tcl``) repairs route-3's routed database on extracted parasitics and routes it again. Its
extraction is sign-off's: the same rules file, cut resistances of 22 ohm (Cont), 20 (Via1 to Via4), 4 (TopVia1) and
2.2 (TopVia2), one raw SPEF scaled to a capacitance unit of 1.12 pF at the slow corner, 1 at typical and 0.88 at the
fast one, and the platform's cell Liberty, which sign-off times with (revision 0.1.3, where the kit ships 0.1.4).
Before any repair it read exactly sign-off's route-3 figures.

Routing after repair
--------------------

The router reaches the SRAM pins and the ports, which lie off its track grid, through a stub ending in an extended
point and a wrong-way jog on the same layer. Read back and ripped up in a later session, to clear the way for a new
wire beside it, such a wire is merged into one slanted segment:

.. code-block:: text

   net13244 in route.odb:  Metal2 (530.88, 331.80) -> (530.88, 347.70 ext 0)
                           Metal2 (530.88, 331.80) -> (531.84, 331.80)
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(530.88, 347.7) end=(531.84, 331.8), layer Metal2 on net net13244

No wire in the database had two points in a row off both axes, after any step of the round, and the router read
route.odb unchanged without an error; the fault shows only where it rips up such a net. Rerouting the tie and port
nets on those pins (2,711) moved the errors to the SRAM buses beside them, and rerouting all 3,750 nets with an
extended point left 646,957 markers after the first pass. A round therefore routes every signal net again on the
kept guides (33,490 markers after the first pass, none after the ninth). The two antenna passes after it were
incremental and met no DRT-1010.

Repair on a spare's pin stops repair_design with RSZ-3006, so the spares' nets are dont_touch as well; for hold
repair both are released, and a spare that it resizes gets its master back (none did).

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS, TNS (slow)
     - hold slow, typ, fast (func)
     - hold, shift (fast)
     - slew, cap misses
     - antenna nets
     - router markers
     - rounding carry-in (slow, fast)
   * - eco 0 (route-3)
     - -2.622, -57.52 ns
     - -0.378, -0.393, -0.381 ns
     - -0.425 ns
     - 350, 214
     - 89
     - none
     - +1.133, +5.328 ns
   * - eco 1
     - -0.726, -3.10 ns
     - +0.229, -0.057, -0.178 ns
     - -0.178 ns
     - 128, 77
     - 0
     - none
     - +1.212, +5.354 ns

Round 1 took 3,283 s on 6 threads, most of it the full route (about 45 minutes). Repair added 85 buffers for slew
and capacitance, 117 resized cells for setup and 318 hold buffers (margin 0.05 ns, chosen because repair works on
sign-off's own parasitics and the new buffers' wires only add delay); hold was met at every corner in both modes
before routing.

Open
----

Hold at the fast corner fell from +0.05 to -0.178 ns because the full route also rerouted the clock nets, which
moved clock arrivals. The next round should keep the clock wires or repair hold once more. The stage itself was
marked failed by the flow's check for ``STA-0101 object 'NULL' not found``, 1,000 warnings from reading the nets of
unconnected spare pins; the script now skips those pins, but that was not run again, and sign-off was not run on
the result.
