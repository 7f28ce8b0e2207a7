Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns
setup uncertainty and scan flops in; rows up to place-1g are before the clock tree, groute rows use global-route
parasitics, and route-2 and route-3 are sign-off's own extraction. DRC has been run on route-2 and route-3.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - synth-1 (LANES 4)
     - a64cb52
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 616,720 um² of standard cells
   * - synth-1 (LANES 3)
     - 4a91030
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 532,966 um² of standard cells
   * - place-1a
     - working tree after 92aacb9
     - global placement, detailed placement failed
     - not reached
     - not reached
     - not timed
     - 27.6% of placement tiles (estimate)
     - not run
     - 604,043 um² of movable cells
   * - place-1b, groute-1
     - working tree at 146f347
     - global route
     - -1.333 placed, -2.366 routed globally
     - -9.17 placed, -150.4 routed globally
     - -0.616 (ideal clocks)
     - 0
     - not run
     - not recorded
   * - place-1c
     - working tree at 5742811
     - detailed placement
     - -0.122
     - -0.43
     - not timed
     - not run
     - not run
     - not recorded
   * - place-1d
     - working tree at c04d511
     - detailed placement
     - -0.022
     - -0.13
     - not timed
     - not run
     - not run
     - not recorded
   * - place-1e
     - 92438c8
     - detailed placement
     - -0.089
     - -0.98
     - not timed
     - not run
     - not run
     - 1,810,153 um² of cells and macros (56% utilization)
   * - groute-1e
     - 92438c8
     - global route, no clock tree
     - -4.608
     - -174.4
     - -0.584 (ideal clocks)
     - 354 edges
     - not run
     - 1,810,153 um² of cells and macros
   * - place-1f
     - 1069c95
     - detailed placement
     - -0.038
     - -0.93
     - not timed
     - not run
     - not run
     - 1,849,319 um² of cells and macros (57% utilization)
   * - cts-1a
     - working tree before 1069c95
     - clock tree, hold repair, failed legalization
     - -0.066
     - not recorded
     - -1.145 before repair
     - not run
     - not run
     - not recorded
   * - place-1g
     - e44c305
     - detailed placement
     - -0.092
     - -0.092
     - not timed
     - not run
     - not run
     - 1,853,240 um² of cells and macros (56% utilization)
   * - cts-1c
     - e44c305
     - clock tree and repair, placement parasitics; global route -0.269 after repair (placement estimates)
     - -0.125
     - -0.125
     - +0.030
     - not run
     - not run
     - 1,945,163 um² of cells and macros (59% utilization)
   * - route-1
     - e44c305
     - global route failed with congestion
     - not timed
     - not timed
     - not timed
     - 4,851 edges, 5,986 total
     - not run
     - not recorded
   * - groute-2
     - e44c305 with lower Metal2 and Metal3 reserves
     - global route, congestion allowed
     - -4.781
     - not recorded
     - -0.722
     - 2,245 total
     - not run
     - not recorded
   * - groute-3
     - working tree between 5494810 and 89dfd4a
     - global route and repair, channels kept clear
     - -6.266 before repair, +0.050 after, -0.918 after antenna repair
     - -174.4 before repair
     - -0.331
     - 0
     - not run
     - not recorded
   * - groute-4
     - 151b3f3
     - global route, two repair passes
     - -0.209
     - -1.02
     - -0.028
     - 0
     - not run
     - 1,979,863 um² of cells and macros (60% utilization)
   * - groute-5
     - f582b87
     - global route, two repair passes
     - -0.492
     - -3.25
     - +0.031
     - 0
     - not run
     - not recorded
   * - route-2
     - f582b87, 20 router rounds (89489b5)
     - detailed route, GDS, whole sign-off
     - -3.051 signed off (slow); +1.33 typical, +2.50 fast
     - -74.0
     - +0.036 func fast; -2.516 shift slow
     - 0
     - 119 router markers; 163,642 M1.b, 27,148 M1.e, 27 M2.b
     - 947,066 um² of standard cells (60% utilization)
   * - route-3
     - 19e3744
     - detailed route, GDS, whole sign-off
     - -2.622 signed off (slow)
     - -57.5
     - -0.381 func fast; -0.425 shift fast
     - 0
     - 0 router markers; DRC clean
     - 58% utilization
   * - cts-2
     - d82ca37
     - clock tree and repair, placement parasitics; global route -0.269 after repair (placement estimates)
     - -0.008
     - -0.008
     - +0.030
     - not run
     - not run
     - 1,919,771 um² of cells and macros (58% utilization)
   * - correlation-1
     - ac15666, on the databases of route-3
     - re-timing only
     - -2.040 at global route with the new layer values, -0.651 with the platform's, against -2.622 signed off
     - -68.9 (was -5.4)
     - -0.439 (was -0.894), -0.409 extracted
     - not run
     - not run
     - unchanged
   * - correlation-2
     - 295dd82, on the final database of route-9 (fresh clone's build)
     - re-timing only (``make correlation``)
     - -0.242 on the global-route estimate, +0.194 on the placement estimate, +0.378 merged, against +0.344 signed off
     - 0 on sign-off's and the merged parasitics
     - not timed
     - not run
     - not run
     - unchanged
   * - groute-6
     - 896ff35 with one buffering round, on the cts database of b966236
     - global route and repair, global-route parasitics
     - -0.488 after setup repair with buffering; -2.160 once routed again in full
     - -31.6 routed again
     - -0.354
     - 0
     - not run
     - 1,981,826 um² of cells and macros (60% utilization)
   * - eco-1
     - b3fe2c6 and 89ece61, on route.odb of route-3
     - one post-route repair round, routed and filled; stage's own extraction as sign-off's
     - -0.726 (from -2.622)
     - -3.10 (from -57.5)
     - +0.229 slow, -0.057 typical, -0.178 fast in func; -0.178 fast in shift
     - 0
     - 0 router markers, 0 antenna nets
     - not recorded
   * - respin-trial
     - 476ac51, on final.odb of route-3
     - metal respin routed, XOR, partial sign-off
     - carry-in +0.893 without case analysis (1 ns needed)
     - not recorded
     - not recorded
     - 0
     - 0 router markers; base-layer XOR clean
     - no cell added, moved or resized
   * - route-5
     - d6b8227 and d6add66
     - detailed route; post-route round stopped in antenna repair (ODB-0373)
     - -3.797 at global route; -4.171 extracted before post-route repair
     - -29.8 at global route; -28.0 extracted
     - -0.677 slow, -0.547 fast extracted
     - 0
     - 0 router markers, 105 antenna nets
     - 1,950,818 um² of cells and macros (59% utilization) at global route
   * - groute-6
     - 5e51aea with the first form of the floorplan change of 7f5df95 (band only)
     - global route; band under the banks blocked
     - -1.769 at global route (``macro_men[0]``, detour round bank 0)
     - -5.0
     - -0.265
     - 0
     - not run
     - 1,934,071 um² of cells and macros (59% utilization) at global route
   * - route-7 (eco)
     - 5e51aea
     - post-route round and whole sign-off
     - -0.081 (5 endpoints); +0.108 extracted before the round
     - -0.212
     - +0.545 slow, +0.189 fast, both modes
     - 0
     - routing FAIL: 9,355 minimum-area markers (patches dropped by the stage's last save) and 15 spacing markers
     - 999,662 um² of standard cells
   * - route-7 (fix)
     - 33e22e9 (respin 6190ae5)
     - fix stage, GDS, whole sign-off of base and respin
     - +0.115 at the fix stage's extraction, met at sign-off
     - 0
     - +0.506 slow, +0.169 fast, both modes
     - 0
     - router clean, DRC and LVS clean; 1 antenna net
     - 1,000,349 um² of standard cells
   * - route-8
     - 81c43b2 (respin on the same build)
     - every stage from synthesis, GDS, whole sign-off of base and respin
     - -0.128 at sign-off (2 endpoints, after the fix stage's full route); +0.354 after the post-route round
     - -0.181
     - +0.433 slow, +0.105 fast, both modes
     - 0
     - router clean, DRC and LVS clean, no antenna net; 2 slew and 2 capacitance pins
     - 1,000,692 um² of standard cells
   * - route-9
     - 30e9393 (respin on the same build)
     - fix and touch stages on route-8's round, GDS, whole sign-off of base and respin
     - +0.344 at sign-off; +0.336 after the fix stage, +0.344 after the touch stage
     - 0
     - +0.404 slow, +0.098 fast, both modes
     - 0
     - router clean, DRC and LVS clean, no antenna net, no slew or capacitance pin; SIGNOFF PASS for the base
     - 1,000,288 um² of standard cells
   * - groute-1
     - 5654759, on route-9's cts.odb
     - global route, repair on the merged estimate
     - +0.260 merged estimate, -0.354 plain (``make groute-estimate``)
     - 0
     - -0.001 (merged estimate)
     - 0
     - not run
     - 26 repair cells (484 um²) made by the stage, against 349 (3,213 um²)
   * - tree-1
     - 738e262, on route-9's place.odb
     - clock tree and repair, placement estimates
     - +0.041
     - 0
     - +0.030
     - not run
     - not run
     - 42,070 um² of clock-tree cells, against 51,638; no dummy loads
   * - eco-2
     - fd87d84 to 00fcd8b, on route-9's route.odb
     - optimization and ECO stages, sign-off timing only
     - +0.428 at sign-off (``--only timing``)
     - 0
     - +0.193 slow, +0.030 fast, both modes
     - 0
     - router clean; DRC and LVS not run on it
     - 903,872 um² of standard cells; 24 hold cells (392 um²), against 5,885 (96,100 um²)
   * - power-1
     - df50fc2
     - RTL and synthesis only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 594,963 um² synthesized (+893 um²); six bank clock gates, 4.8 mW saved (estimate from route-9's instance powers)
   * - route-10
     - d639a9b (optimization stage at 753770c)
     - floorplan to GDS without the bank gates, whole sign-off of the base
     - +0.351 at sign-off
     - 0
     - +0.137 slow, +0.017 fast, both modes
     - 0
     - router, DRC and LVS clean, no antenna net; 2 slew pins; SIGNOFF FAIL (electrical, power goal, record)
     - 901,379 um² of standard cells; 30 hold cells (490 um²)
   * - route-11
     - ed52215
     - synthesis to GDS with the bank gates, whole sign-off of the base
     - +0.303 at sign-off
     - 0
     - +0.197 slow, +0.033 fast, both modes
     - 0
     - router, DRC and LVS clean, no antenna net, no slew or capacitance pin; SIGNOFF FAIL (goals rows left pending though met, record)
     - 906,514 um² of standard cells; 50 hold cells (816 um²); 73.1 mW
   * - tree-2
     - 9e856bb, on route-11's place.odb
     - clock tree, repair and global route, placement and merged estimates
     - +0.028 after the tree stage; +0.059 merged estimate at global route
     - 0
     - +0.031 after the tree stage
     - 0
     - not run
     - latest clk register 2.380 ns at the tree stage (slow, estimate), against 2.582; one buffer behind chain[2]'s bank gate
   * - route-12
     - 712a51f through optimization, 859684a from the ECO stage, fresh clone
     - synthesis to GDS, whole sign-off of the base and the respin (release 1.1)
     - +0.269 at sign-off
     - 0
     - +0.189 slow, +0.029 fast, both modes
     - 0
     - router, DRC and LVS clean, no antenna net, no slew or capacitance pin; base SIGNOFF OPEN on the record alone before ``make record``
     - 906,852 um² of standard cells; 41 hold cells (670 um²); 73.1 mW; insertion 2.387 ns
   * - route-13
     - a18da3e, fresh clone, one ``make signoff``
     - synthesis to GDS, whole sign-off of the base and the respin (register-port fields without reset)
     - +0.387 at sign-off; respin +0.233
     - 0
     - +0.146 slow, +0.029 fast, both modes
     - 0
     - router, DRC and LVS clean, no antenna net, no slew or capacitance pin; base SIGNOFF FAIL on the record alone before ``make record``, then PASS with ``--release``; respin rtl check undecided on its default draw (tool row)
     - 908,976 um² of standard cells; 90 hold cells (1,470 um²); 73.6 mW; insertion 2.444 ns

Records: ``synth-1.rst`` (cell count and LANES), ``place-1.rst`` (placement series), ``cts-1.rst`` (clock trees, route-1 and groute-2), ``cts-2.rst`` (the clock tree from the floorplan), ``correlation-1.rst`` (global-route estimates against sign-off), ``correlation-2.rst`` (the same on route-9, and the merged estimate), ``eco-1.rst`` (post-route repair on extracted parasitics), ``respin-trial.rst`` (the metal respin on route-3), ``route-5.rst`` (the closure changes from the floorplan), ``route-7.rst`` (bank control at the channel mouths, the post-route round, the fix stage and the sign-off of both revisions), ``route-8.rst`` (clock-pin slew, capacitance, antenna and corridor at their causes, the fix stage's four tries and the sign-off of both revisions), ``route-9.rst`` (route-8's fix stage traced, the fix stage at its causes, the touch stage and the sign-off of both revisions), ``groute-1.rst`` (global-route repair on the merged estimate), ``tree-1.rst`` (clock-tree sizing, branch buffers and dummy loads), ``eco-2.rst`` (one optimization stage and one ECO stage, hold after the last full route), ``power-1.rst`` (clock gating of the measurement banks), ``route-10.rst`` (release 1.1's flow without the bank gates, from the floorplan to the base's sign-off), ``route-11.rst`` (the same with the bank gates, from synthesis), ``tree-2.rst`` (the split branch root behind a clock gate), ``route-12.rst`` (release 1.1 from a fresh clone, against release 1.0), ``route-13.rst`` (the register-port fields without reset, and the tightened spare check), ``route-2.rst`` (channels,
reserves, global-route repair, detailed routing and the whole sign-off of route-2 and route-3), ``late-change-trial.rst`` (both late
changes on the placed database), ``mutants-1.rst`` (mutant survivors and the bench checks that answer them). ``place.png`` is the placement of place-1g, drawn by
``make picture``: macros in blue, flip-flops in red, other cells in green, blockages hatched. ``route.png`` is the
routed GDS of route-13, drawn by ``make route-picture`` with the kit's layer colours.
