# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros. The design has no hierarchy of hardened blocks, so flat timing across a hierarchy does not apply.

<img src="runs/route.png" width="320" alt="routed layout of run route-3">

Routed layout of run route-3 (`make route-picture`): delay lines in the south-west, banks in the north-west, the fit band and coefficient SRAM between them, logic to the east, the pass-through corridor along the east edge with its register at half height.

## State

The design is routed to GDS and is not signed off. The last whole sign-off run is that of route-3 (commit 19e3744), and its misses stand in `signoff/pending`. Since then the flow has changed at the causes that route-3 showed, and those changes have been judged at their own stages and on route-3's databases, but no whole sign-off has been run on them yet. Figures name their run; records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 122.88 MHz (8.138 ns), slow corner, extracted | WNS -2.622 ns, 91 endpoints, TNS -57.5 ns; -0.726 ns, TNS -3.1 ns after one post-route repair round on the same database, on sign-off's own extraction but not signed off | sign-off of route-3; eco-1 |
| hold | met in both modes at every corner | -0.378 ns slow, -0.381 ns fast in func, -0.425 ns fast in shift; after eco-1 +0.229 ns slow, -0.178 ns fast in both modes | sign-off of route-3; eco-1 |
| register clock | 50 MHz | met | sign-off of route-3 |
| rounding carry-in path (respin) | at least 1 ns setup slack | +1.212 ns slow, +5.354 ns fast with the enable at 1, extracted (eco-1); +0.893 ns with the respin made on route-3, without case analysis | eco-1, respin-trial |
| clock insertion and port skew | at most 2.5 ns, port registers within 0.25 ns of the mean (specification's clocking targets) | 2.012 to 2.384 ns slow, port registers within 0.144 ns, clock-pin slew 141.7 ps slow (estimates, placement parasitics); route-3 signed off 0.911 ns of port skew | clock report of route-5's tree; sign-off of route-3 |
| SRAM read nets | below 64 fF | worst 29.3 fF at global route | route-5 global route |
| cells | 39,027 synthesized (the specification's corrected size; the plan's 32,000 was an estimate) | 39,027 synthesized with 13 macros (LANES = 3); 59,362 placed and routed, with port, repair, clock and hold buffers and 4,240 spare cells | sign-off of route-3 |
| die area | at most 3,410,000 um² | 3,402,029 um² (1,510.08 x 2,252.88 um) | sign-off of route-3 |
| utilization | 52% before spares | 51.9% at the floorplan, 59.8% routed with repair, spares and macros | sign-off of route-3 |
| spare cells | at least 2%, every core point within 100 um | 59,237 um² in 212 clusters (6.7% of cell area); the centre bands of the four two-port macros lie up to 131.2 um away, a listed miss | route-3 |
| scan | eight chains within 10%, lockup latch, no chain ending on a synchronizer | 790 x 7 and 789 flops, the 97 reg_clk flops at the tail of chain 5 behind one lockup latch; the shift simulation passes on the final netlist | route-3 |
| static IR drop | 2.5% per rail | 0.91% (11.0 mV) at 97.3 mW, typical corner, at the 613 feed points | sign-off of route-3 |
| routing | no overflow, clean | no global-route overflow; detailed route with no marker; 89 antenna nets at route-3, none after eco-1 | route-3, eco-1 |
| DRC | clean, no waiver | clean: the kit's deck finds nothing (sign-off notes that density was not checked); the SRAMs are black boxes | sign-off of route-3 |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1,024: 90,112 cycles for 88 slots | bench run workload |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | CI |
| mutants | 85% of 30, 70% of 20 control | 26 of 30 (86.7%) and 17 of 20 (85%) | sign-off of route-3 |

Closed since route-3, each at its stage:

- The global-route estimate took the platform's layer values, which read 1.97 ns short of sign-off at route-3's worst endpoint. The flow now takes the layer values of sign-off's extraction, and the same routed database then reads -2.040 ns at global route against -2.622 ns signed off (`runs/correlation-1.rst`). The rest of the gap is coupling on bundled read-mux nets.
- The clock tree is built from the floorplan: a trunk to the centre of the sinks, clock gates at the centre of their registers, gated branches and port registers balanced, the SRAM branch derived again, and the reg_clk delay west of the corridor. Insertion fell from 3.09 to 2.23 ns mean at the slow corner on the flow's estimates (`runs/cts-2.rst`, `make clock-report`).
- Post-route repair is a stage of make (`flow/eco.tcl`) on the routed database, with sign-off's extraction at each corner, setup, hold in both modes, slew and antenna repair, and routing again. One round took route-3 from -2.622 to -0.726 ns and its antenna nets from 89 to none (`runs/eco-1.rst`).
- Every legalization clears the corridor, spare cells are dont_touch from the tree on, and the project's own checks name their failed items, which `scripts/listed.py` holds to the rows of `signoff/pending`.
- The metal respin of both late changes is a make stage on the base's final database, with a base-layer XOR and its own sign-off configuration (`runs/respin-trial.rst`).

Open:

- Run route-5 (commit d6b8227) carries all of the above from the floorplan (`runs/route-5.rst`). Its global-route stage reads -3.797 ns on global-route parasitics after two repair rounds, on the bank write registers at the SRAM pins (`macro_ren`, `macro_din`, `macro_addr`), whose input nets detour round the stacks after repair has placed their buffers. It routed in detail with no marker. Its post-route extraction read -4.171 ns setup and -0.677 ns hold before repair, but 57 slew and 24 capacitance misses against route-3's 350 and 214. The post-route round then stopped twice: removing chained rebuffers inside the incremental route (GRT-0703, now skipped), and antenna repair on a spare net that the stage holds dont_touch (ODB-0373, not fixed). Route-5 therefore has no final database and no sign-off run.
- Post-route repair routes every signal net again, because the router cannot read back its own wrong-way jogs at off-grid pins once it rips them up (DRT-1010). Fast-corner hold fell from met to -0.178 ns during that route in eco-1, since the clock nets were routed again too.
- The respin's carry-in path had 0.893 ns on route-3 against 1 ns.
- The whole sign-off of the base and the respin, the hand-off views of the respin and release 1.0.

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
- `scripts/check_floorplan.py` (utilization, outline, halos, corridor, pin sides and pass-through columns, the single register stage, macro orientation, scan chains and their lockup latch, routing layers) and `scripts/check_spares.py` (spare area, coverage, cluster mix), each through `scripts/listed.py`, which passes only when every failed item of the check has its row in `signoff/pending` and every such row has a failure under it;
- `scripts/scan_shift_sim.py`, which shifts a pattern through all eight chains of the placed netlist in Icarus;
- a check that `signoff/iqc_engine.power.toml` matches its generator, `scripts/feed_points.py`.

`make signoff` rebuilds every result from a clean checkout: the stages through routing, the post-route repair (`make eco`, one round unless `ECO_ROUNDS` asks for more), the final database and GDS, the hand-off views, then the project's own checks on the routed design (the floorplan and spare scripts with `--tree`, the scan shift simulation on the final netlist, the four-state simulation) and the whole `signoff run` of the base. It then builds the metal respin on the base's final database (`make respin-checks`: the patched copy and its generated cases, the traced nets, the incremental route, the carry-in report, equivalence, the base-layer XOR and its moved-cell test, the scan shift and the spare check) and runs the whole sign-off of `signoff/iqc_engine_respin.toml`. It fails if either revision fails. `make clock-report` measures the tree at the slow, typical and fast corners against the specification's targets. `make cts`, `make groute`, `make route`, `make gds` and `make handoff` stop at their stage. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes. The flow runs with eight threads (`FLOW_THREADS`), and its results repeat at that count; route-5 was run with 14.

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off; the whole run has been made on route-2 and route-3 and fails, with every miss of route-3 in `signoff/pending`. `make signoff` has not yet been run end to end from a clean checkout.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13, as installed; KLayout for the stream and the pictures; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest.
