# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros. The design has no hierarchy of hardened blocks, so flat timing across a hierarchy does not apply.

<img src="runs/route.png" width="320" alt="routed layout of run route-3">

Routed layout of run route-3 (`make route-picture`): delay lines in the south-west, banks in the north-west, the fit band and coefficient SRAM between them, logic to the east, the pass-through corridor along the east edge with its register at half height.

## State

The design is routed to GDS and has had two whole sign-off runs, which it does not pass. RTL is frozen at commit 5494810 (see below). Figures come from run route-3, made from commit 19e3744, and its sign-off run, unless a row says otherwise. Run route-2 (commit f582b87) and its sign-off run are in `runs/route-2.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 122.88 MHz (8.138 ns), slow corner, extracted | WNS -2.622 ns, 91 endpoints, TNS -57.5 ns (route-2: -3.051 ns) | sign-off of route-3 |
| hold | met in both modes at every corner | -0.378 ns slow, -0.381 ns fast in func, on scan paths into SCD pins; -0.425 ns fast in shift (route-2: -2.516 ns in shift) | sign-off of route-3 |
| register clock | 50 MHz | met | sign-off of route-3 |
| rounding carry-in path (respin) | at least 1 ns setup slack | +1.224 ns at the slow corner, +5.076 ns at the fast corner with the enable at 1, global-route parasitics; +1.110 ns with the rounding change made from a spare tie-high, placed | groute-5, late-change trial |
| SRAM read nets | below 64 fF | worst 20.1 fF placed, 28.8 fF at global route | place stage, groute-5 |
| cells | about 32,000 | 39,027 synthesized with 13 macros (LANES = 3, the smallest allowed); 59,362 placed and routed, with port, repair, clock and hold buffers and 4,240 spare cells | sign-off of route-3 |
| utilization | 52% before spares | 51.9% at the floorplan, 59.8% routed with repair, spares and macros | sign-off of route-3 |
| spare cells | at least 2%, every core point within 100 um | 59,237 um² in 212 clusters (6.7% of cell area); only the centre bands of the four two-port macros lie beyond 100 um | route-3 |
| scan | eight chains within 10%, lockup latch, no chain ending on a synchronizer | 790 x 7 and 789 flops, the 97 reg_clk flops at the tail of chain 5 behind one lockup latch; the shift simulation passes on the final netlist | route-3 |
| static IR drop | 2.5% per rail | 0.91% (11.0 mV) at 97.3 mW, typical corner, at the 613 feed points | sign-off of route-3 |
| routing | no overflow, clean | no global-route overflow; detailed route with no marker after 8 rounds; routing, LVS and gate-level simulation pass; 89 antenna nets | route-3 |
| DRC | clean, no waiver | clean: the kit's deck finds nothing (sign-off notes that density was not checked); the SRAMs are black boxes | sign-off of route-3 |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1,024: 90,112 cycles for 88 slots | bench run workload |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI |
| mutants | 85% of 30, 70% of 20 control | 26 of 30 (86.7%) and 17 of 20 (85%) | sign-off of route-3 |

What is closed: the specification, interface specification and reference model; the RTL at LANES = 3; the self-checking bench (nine runs, 99.6% of lines and 99.0% of branches, and the workload and lanes runs at three and five lanes); constraints for `func` and `shift`; synthesis, floorplan, macro and pin placement, power grid and its feed points, spare clusters, the own scan stitcher with its lockup latch, placement, clock trees, global and detailed routing, fill and the stream to GDS, all from `make`; the hand-off views (`make handoff`); the late-change trial on the placed database (`runs/late-change-trial.rst`).

What is open is listed in `signoff/pending`, one row for each miss of the whole sign-off run of route-3 with its figure. Between route-2 and route-3, cutting the rows round the macros cleared the routing and LVS faults at the SRAM edges, the delayed reg_clk tree took shift-mode hold from -2.5 ns to -0.4 ns, and the crossings, gatesim and rtl misses were closed, and DRC is clean. Still open: setup at the slow corner on extracted parasitics (-2.6 ns), hold on scan paths that the global-route stage's repair does not see, slew and capacitance on long nets out of the SRAM channels, the spread of the port registers' clock arrivals, 89 antenna nets, and two findings of the project's own scripts on the routed database. The post-route repair stage (`flow/eco.tcl`, `make eco`) stops in detailed routing with DRT-1010 and is not in the chain. Also open: the respin on the routed database and its sign-off configuration.

## RTL freeze

The RTL is frozen at commit 5494810, the last commit to change `rtl/`. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs:

- the model's tests, and a check that `tests/cases/` matches its generator;
- `signoff run signoff/iqc_engine.toml --only lock,design,bench`, then `--only mutants` and `--only coverage`;
- the bench's workload and lanes runs at three and five lanes, outside sign-off (`scripts/lane_count_sim.sh`);
- `scripts/xcheck.py`, a four-state Icarus simulation in which no control output is unknown after either reset;
- the flow through detailed placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply;
- `signoff run --early` on the placed database;
- `scripts/check_floorplan.py` (utilization, outline, halos, corridor, pin sides and pass-through columns, the single register stage, macro orientation, scan chains and their lockup latch, routing layers) and `scripts/check_spares.py` (spare area, coverage, cluster mix);
- `scripts/scan_shift_sim.py`, which shifts a pattern through all eight chains of the placed netlist in Icarus;
- a check that `signoff/iqc_engine.power.toml` matches its generator, `scripts/feed_points.py`.

`make signoff` rebuilds every result from a clean checkout: the stages through routing, the final database and GDS, the hand-off views, then the project's own checks on the routed design (the floorplan and spare scripts, the scan shift simulation on the final netlist, the four-state simulation) and the whole `signoff run`. `make cts`, `make groute`, `make route`, `make gds` and `make handoff` stop at their stage. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes. The flow runs with eight threads (`FLOW_THREADS`), and its results repeat at that count.

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off; the whole run has been made on route-2 and route-3 and fails, with every miss of route-3 in `signoff/pending`.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13, as installed; KLayout for the stream and the pictures; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest.
