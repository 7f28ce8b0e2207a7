# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros. The design has no hierarchy of hardened blocks, so flat timing across a hierarchy does not apply.

<img src="runs/route.png" width="320" alt="routed layout of run route-13">

Routed layout of run route-13 (`make route-picture`): delay lines in the south-west, banks in the north-west, the coefficient SRAM between them, logic to the east with bank control at the mouths of the bank channels, and the pass-through corridor along the east edge with its register at half height.

## State

**The base revision of route-13 is signed off: SIGNOFF PASS for `iqc_engine` with `--release`. Its metal respin is not signed off: `iqc_engine_respin` reads SIGNOFF OPEN on one row, a sign-off check that its default draw could not decide (below).** Route-13 carries the register-port fix: no reset clears the held request fields of the register crossing, so a register reset can no longer turn a write already crossing into another access (`runs/route-13.rst`). Release 1.1 (commit 6acdf16, route-12) does not have that fix. Release 1.0 (commit 4588edd, route-9) stays buildable.

### Route-13

Route-13 is `FLOW_THREADS=14 make signoff` in a fresh clone of a18da3e with an empty build folder, every stage built there from synthesis to the respin's sign-off in one invocation (3 h 0 min, 12:03 to 15:03 UTC; CI ran beside it for the first 33 minutes). The commits after a18da3e change tests, documents, the spare check, `signoff/pending`, the Makefile's test targets and `runs/`, and no input of a flow stage. The base's sign-off inside that run failed only the record, against route-12's figures. `runs/signoff.csv` then took route-13's figures, and `signoff run signoff/iqc_engine.toml --release` gave SIGNOFF PASS (30 checks, frozen, rebuilt, levels and faults not applicable) at commit 428d4d2, in the same clone on the same databases, again at commit c31aefc, and again at commit 41c097f (report.json: release true, nothing not run).

The respin, rebuilt on route-13's final database: no cell added, moved or resized, 66 nets routed again, carry-in +1.705 ns at the slow corner without case analysis, equivalence with the patched RTL and the base-layer XOR pass, and the XOR fails on a moved cell, as it must. At commit 773be07, `signoff run signoff/iqc_engine_respin.toml --release` passed 30 checks, the record, the frozen layout and the zero-change goals among them, and failed only the rtl check, which stopped with an error on its default draw (the tool row below). Without `--release` the same run reads SIGNOFF OPEN on that row. The rtl check alone (`--only rtl`, default draw) stopped with the same error again at commit aee88f7.

| figure | goal | release 1.1 (route-12) | route-13 |
|---|---|---|---|
| setup, slow / typical / fast | at least +0.2 ns slow | +0.269 / +2.619 / +2.989 ns | +0.387 / +2.285 / +2.756 ns (worst of register and output paths) |
| hold, slow / typical / fast, both modes | met | +0.189 / +0.100 / +0.029 ns | +0.146 / +0.076 / +0.029 ns |
| cell area | at most 910,000 um² | 906,852 um² | **908,976 um², met** |
| hold cells | | 41 (670 um²) | 90 (1,470 um²) |
| power, typical, workload | at most 78 mW | 73.1 mW | **73.6 mW, met** |
| clock / sequential / combinational / macro power | | 15.6 / 22.2 / 11.8 / 23.5 mW | 16.0 / 22.2 / 11.9 / 23.5 mW |
| worst data-pin transition, slow | 1.263 ns | 1.150 ns; SRAM inputs 0.577 ns against 0.595 | 1.222 ns; SRAM inputs 0.577 ns against 0.595 |
| clock insertion on extraction | at most 2.5 ns slow | 2.387 ns | 2.444 ns, none over |
| port registers from the mean, clock-pin slew | 0.25 ns, 150 ps typical | 0.240 ns, 131.4 ps | 0.170 ns, 120.3 ps |
| C1, stage's estimate against sign-off | within about 0.2 ns | -0.138 ns | -0.018 ns |
| static IR drop | 2.5% | 0.126% | 0.121% |
| DRC, LVS, antenna, routing | clean | clean | clean |
| respin: setup slow, carry-in | carry-in at least 1 ns | +0.269 ns, +1.462 ns | +0.233 ns, +1.705 ns |
| sign-off | SIGNOFF PASS | PASS, both revisions, `--release` | base PASS with `--release`; respin OPEN on one tool row |

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of 41c097f with an empty HOME in 30 min 13 s, with the base's release run beside it on the same cores; the later commits change only the README.

Open in route-13, in `signoff/pending` or listed here:

- **The respin's rtl check** (`iqc_engine_respin:rtl:run`, a 'tool:' row): with the default draw, none of the check's 64 random runs of 20,000 cycles starts a sweep, which needs a write of START through the register crossing, so nothing behind the retimed lane step moves and the check stops with an error. With `--seed 2`, another draw for a review, the same check passed with 0 differences in 64 runs, and the base's default draw passes with the same lane RTL. `make respin-equivalence` (the respin's netlist against the synthesized patched RTL) and sign-off's gatesim, whose bench runs the lanes on the respin's netlist, stand in. The respin is not signed off until the check decides on its own draw.
- **Spares** (pending rows): the centre bands of the four two-port macros, whose points no row can bring within 100 um, lie up to 131.2 um from a cluster (`two-port-centre`). Beside them, 1,112 points of the same macros lie 100 to 115.4 um from a cluster although a row lies 75.6 to 99.8 um away (`two-port-side`): the clusters along the long edges of the delay-line macros stand about 140 um apart. Each item takes only points inside the two-port macros and up to its figure; any other far point fails as `coverage`, which no row lists. After the respin, the two status clusters keep no spare flop.
- **Small margins:** cell area 1,024 um² under its goal, the slowest data transition 1.222 ns against 1.263, the worst SRAM input 0.577 ns against 0.595 ns, and hold +0.029 ns at the fast corner.
- **Long SRAM-input nets:** the ECO stage sizes their drivers with 15% in hand and does not repeat the wire.
- **The respin step's own timing** (platform's nominal extraction rules, two corners in one session) reads +0.022 ns setup and -0.018 ns hold, where sign-off passes at every corner on its own extraction. The cause has not been examined.
- **Mutants:** the draw on the changed RTL leaves six survivors, among them `reg_port.sv` line 54 (`settle_seen` inverted) and `reg_bridge.sv` line 64 (`if (req_seen)` stuck at 1 in the logic of `acc_addr`); the bars are met (90% of 30, 85% of 20 control).

### Release 1.1

Release 1.1 is commit 6acdf16: SIGNOFF PASS for `iqc_engine` and `iqc_engine_respin` on route-12, both also with `--release`. CI passed on a clean clone of 6acdf16 with an empty HOME in 14 min 34 s. Release 1.0 is commit 4588edd (route-9). To rebuild it, check out 4588edd in a fresh clone and run `FLOW_THREADS=14 make signoff` (3 h 56 min from an empty build folder). Since the lock gained release 1.1's goals after it, that rebuild now fails only the lock check.

Release 1.1 recovers area and power on the base and closes release 1.0's weaknesses at their causes. The flow has these changes, each with its run record in `runs/`:

- data transitions held to 1.263 ns in both modes' constraints (the specification's electrical limits), and a repeater on each long scan net of a spare flop;
- a clock tree without dummy loads, with branch buffers moved to their leaves, four-times leaves where insertion allows (`tree-1.rst`), and a buffer behind a clock gate whose branch root the tree stage splits (`tree-2.rst`);
- global-route repair on the merged estimate, which `make correlation` holds to the C1 goal (`groute-1.rst`), and the corridor cleared again after the antenna diodes, with the pass-through flops fixed first;
- one optimization stage (`make optimize`) that ends with the one full post-route route, and one ECO stage (`make eco`) that repairs hold, setup, slew and capacitance on its extraction and routes only the changed nets, with hold repaired after the last full route at 0.02 ns (`eco-2.rst`); slew drivers are sized to 85% of the limit, and a net that the diode passes leave over the antenna ratio gets diodes under its route (`route-12.rst`). The fix and touch stages are gone;
- clock gating of the measurement banks' 1,108 free-running registers behind six gates (`power-1.rst`, design review P1), for power.

Route-12 is the release run: `FLOW_THREADS=14 make signoff` in a fresh clone with an empty build folder. It built synthesis through the optimization stage at commit 712a51f; its base sign-off then failed antenna on one net, the ECO stage was mended (0c3cc25, 859684a), and `make signoff` in the same clone at 859684a kept the stages whose inputs had not changed and rebuilt the ECO stage and everything after it. Every stage input of this commit is that of 859684a. Two earlier fresh clones, at 9e856bb and 243493c, stopped on faults that were then mended (`runs/route-12.rst`). The post-route stages took 3,173 s, against 8,073 s for release 1.0. The figures below are route-12's sign-off. `make record` wrote them to `runs/signoff.csv` at commit 6acdf16, and on that commit `signoff run --release` gave SIGNOFF PASS for `iqc_engine` (30 checks passed, frozen, rebuilt, levels and faults not applicable) and for `iqc_engine_respin` (31 passed, its record and zero-change goals among them) on route-12's databases. The respin on the new base: no cell added, moved or resized, 64 nets routed again, carry-in +1.462 ns at the slow corner, equivalence and the base-layer XOR pass.

| figure | goal | release 1.0 (route-9) | release 1.1 (route-12) |
|---|---|---|---|
| setup, slow / typical / fast | at least +0.2 ns slow | +0.344 / +1.762 / +2.429 ns | +0.269 / +2.619 / +2.989 ns |
| hold, slow / typical / fast, both modes | met | +0.404 / +0.209 / +0.098 ns | +0.189 / +0.100 / +0.029 ns |
| cell area | at most 910,000 um² | 1,000,288 um² | **906,852 um², met** |
| hold cells | | 5,885 (96,100 um²) | 41 (670 um²) |
| repair and port buffers | | 6,835 (59,706 um²) | 7,255 (67,008 um²) |
| clock tree cells | | 2,244 (51,977 um², the 11 clock gates and 639 dummy loads among them) | 1,675 (46,055 um², the 17 clock gates among them) |
| power, typical, workload | at most 78 mW | 86.4 mW | **73.1 mW, met** |
| clock / sequential / combinational / macro power | | 22.5 / 26.2 / 14.3 / 23.5 mW | 15.6 / 22.2 / 11.8 / 23.5 mW |
| worst data-pin transition, slow | 1.263 ns (Liberty limits on SRAM pins) | 2.190 ns (Liberty limits only then) | 1.150 ns; SRAM inputs 0.577 ns against 0.595 |
| clock insertion on extraction | at most 2.5 ns slow | 2.524 ns, 13 registers over | **2.387 ns, none over** |
| port registers from the mean, clock-pin slew | 0.25 ns, 150 ps typical | 0.224 ns, 66.5 ps | 0.240 ns, 131.4 ps |
| C1, stage's estimate against sign-off | within about 0.2 ns | -0.586 ns | -0.138 ns, met |
| static IR drop | 2.5% | 0.57% | 0.126% |
| DRC, LVS, antenna, routing | clean | clean | clean |
| sign-off | SIGNOFF PASS | PASS, both revisions, `--release` | PASS, both revisions, `--release` (30 and 31 checks) |

Open in release 1.1, in `signoff/pending` or listed here:

- **Spares** (pending rows, as in release 1.0): the centre bands of the four two-port macros lie up to 131.2 um from a spare cluster against 100 um; no cell can stand nearer. After the respin, the two status clusters keep no spare flop.
- **Small margins:** the worst port register is 0.240 ns from the mean against 0.25 ns (`write_data[34]_reg` of the receive interface), the clock-pin slew 131.4 ps against 150 ps on the banks' gated branches, the worst SRAM input 0.577 ns against 0.595 ns, and hold +0.029 ns at the fast corner.
- **Long SRAM-input nets:** the ECO stage sizes their drivers with 15% in hand and does not repeat the wire; a blanket wire-length limit at global route added 2,246 buffers and was not taken.
- **The respin step's own timing** (platform's nominal extraction rules, two corners in one session) reads -0.010 ns setup and -0.012 ns hold for the whole design, where route-9's respin read +0.208 and +0.100 ns; sign-off passes at every corner on its own extraction. The cause of the change has not been examined.
- **The release run's history:** the stages through optimization were built at 712a51f and the rest at 859684a, in one clone; no single `make signoff` has run from an empty folder at 859684a.

### Release 1.0

**The base revision is signed off: SIGNOFF PASS for `iqc_engine` on route-9** (`signoff run signoff/iqc_engine.toml -j 8`, 30 checks passed, frozen, rebuilt, levels and faults not applicable). Route-9 ran in route-8's build folder with `FLOW_THREADS=14`: the stages through the post-route round kept their databases, since the content of their inputs had not changed, and the fix stage, the new touch stage, the final database, GDS and hand-off views ran on the flow of commit 30e9393 (the fix stage's comments were corrected in that commit after its run, with its code unchanged). The metal respin of both late changes is signed off too: **SIGNOFF PASS for `iqc_engine_respin`** (31 checks passed, frozen and the zero-change goals among them). Both configurations then passed `signoff run --release` (the release bars, nothing open): **release 1.0 is commit 4588edd**. `FLOW_THREADS=14 make signoff` in a fresh clone, at commit 4588edd, gave SIGNOFF PASS for both revisions with every figure of the table above, and its own checks passed, the spare checks with their listed misses. Its stages through the fix and touch stages had been built in the same clone, from an empty build folder, by `make eco` at 56a00d8 and `make touch` at 30e9393, whose inputs are those of 4588edd, so `make signoff` kept them and ran the rest in 52 minutes 50 seconds. Its netlist and DEF are byte for byte those of route-9's build, and `strmcmp` finds no difference between the two GDS files. The same clone ran `FLOW_THREADS=14 make signoff` again at commit b029cee, which adds `make correlation` and `make final-clock-report` to it. It kept every stage and gave SIGNOFF PASS for both revisions in 38 minutes 46 seconds, with setup +0.344 ns and hold +0.098 ns. Both new checks ended OPEN, on their listed misses only. Records are in `runs/`, this run's in `runs/route-9.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 122.88 MHz (8.138 ns), every corner, extracted | met: +0.344 ns slow (bank control `macro_ren[3]`), +1.762 typical, +2.429 fast | sign-off of route-9 |
| hold | met in both modes at every corner | met: +0.404 slow, +0.209 typical, +0.098 ns fast, in func and in shift | sign-off of route-9 |
| register clock | 50 MHz | met | sign-off of route-9 |
| rounding carry-in (respin) | at least 1 ns of setup slack, slow corner | +1.775 ns slow, +5.549 ns fast, on the respin without case analysis | respin of route-9 (`make respin-checks`) |
| clock insertion, port skew | the specification's clocking targets: insertion at most 2.5 ns slow, port registers within 0.25 ns of the mean | mean `clk` arrival 2.224 ns slow, 1.404 typical, 0.945 fast; port skew 0.224 ns slow (sign-off's limit 0.5) | sign-off of route-9 |
| clock tree on extraction | the same targets | **latest register 2.524 ns at the slow corner, 13 registers over 2.5 ns** (listed miss); port registers within 0.224 ns, `reg_clk` +0.112 ns slow and +0.015 ns fast from `clk` | `make final-clock-report` (e9e590e) on route-9 |
| clock pin slew | 150 ps at typical | met: worst 66.5 ps | sign-off of route-9 |
| slew, capacitance | Liberty limits | met at every corner in both modes | sign-off of route-9 |
| antenna | ratio 200 | met: no net over | sign-off of route-9 |
| routing, DRC | clean, no waiver | router clean; DRC clean (the kit's deck; density and the kit's extra rules not run, which sign-off leaves out past 10,000 cells) | sign-off of route-9 |
| LVS | clean | clean; the SRAMs are black boxes | sign-off of route-9 |
| cells | 39,027 synthesized (the specification's corrected size) | 39,027 synthesized (LANES = 3); 65,694 placed with port, repair, clock, hold and antenna cells and 4,240 spares | sign-off of route-9 |
| die area | at most 3,410,000 um² | 3,402,029 um² (1510.08 x 2252.88 um) | sign-off of route-9 |
| utilization | 52% before spares | 51.9% at the floorplan, 61.6% routed with macros, spares and repair | sign-off of route-9 |
| corridor | only the bus, its repeaters and spares | met (`scripts/check_floorplan.py` on the final database) | route-9 |
| spare cells | at least 2%, every core point within 100 um | **the centre bands of the four two-port macros lie up to 131.2 um away** (listed miss); area and the rest pass | `scripts/check_spares.py --tree` on route-9 |
| scan | eight chains within 10%, lockup latch, no chain ending on a synchronizer | 790 x 7 and 789 flops, one lockup latch; shift simulation passes on the final netlist | route-9 |
| static IR drop | 2.5% per rail | 0.57% (6.9 mV) at 86.4 mW, typical corner, at the 613 feed points | sign-off of route-9 |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1024: 90,112 cycles for 88 slots | sign-off of route-9 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off of route-9 |
| mutants | 85% of 30, 70% of 20 control | 86.7% and 85% | sign-off of route-9 |
| metal respin | no cell added, moved or resized; base layers unchanged; carry-in at least 1 ns | 28 spare cells connected (27 in 5 clusters for the flags, one tie-high for the rounding), 63 nets rerouted, none added, moved or resized; base-layer XOR clean and failing on a moved cell as it must; equivalence passes; carry-in +1.775 ns slow, +5.549 ns fast without case analysis; the flags' read paths +0.340 ns | respin of route-9 |

Open in release 1.0, in `signoff/pending` or listed here:

- **Spares:** the centre bands of the two-port macros, 131.2 um against 100 um (C9). After the respin, the two status clusters keep no spare flop.
- **Clock insertion delay on extraction** (`final-clock-report/insertion`): `flow/clock_report.tcl` on route-9's final database with sign-off's slow extraction finds 13 read registers of delay lines 2 and 3 (and a spare cluster's flops) at up to 2.524 ns, against the specification's 2.5 ns. Placement estimates had read 2.441 ns on the tree's database. Their branch buffer stands at the core's west edge, about 300 um from the leaf buffers it drives. Setup and hold pass at sign-off. Mending it moves the clock tree, so it waits for the next run from the tree stage.
- **C1, estimates against sign-off:** the global-route estimate read 0.586 ns pessimistic on route-9 (`runs/correlation-2.rst`). Release 1.1's global-route stage repairs on the merged estimate, which read -0.155 ns from sign-off on route-10, and the pending row is gone.
- **Weak drivers on long nets:** route-9's worst path ran through an `sg13g2_o21ai_1` at 2.19 ns of slew. Release 1.1 holds data nets to 1.263 ns; route-10 leaves the two pins above.
- **Duplicated post-route procedures:** release 1.1 replaces the round, the fix and the touch stages by the optimization and ECO stages, with each procedure written once in `flow/post_route.tcl`.

Closed in route-9, each at its cause (`runs/route-9.rst`):

- **Setup (C4):** route-8's fix stage ran setup repair with 0.05 ns of margin, and its full route then doubled the load of long nets without changing their length. It now repairs setup by sizing with 0.5 ns in hand, keeps the round's reserves, and ends its incremental global route before it clears the wires. That order had caused GRT-0232, which route-8's lower reserves only got past. Setup +0.344 ns at sign-off, against -0.128 ns on route-8.
- **Slew and capacitance (C6):** the fix stage no longer runs repair_design, whose fanout repair counted the antenna diodes as loads and put an `sg13g2_buf_1` on the third delay line's enables. A touch stage (`flow/touch.tcl`) sizes the last misses on the fix stage's database and routes again only the 109 nets whose pins changed or moved. No pin is over its limit at sign-off.

Closed in route-8 and held in route-9: clock-pin slew (C3), antenna (C7), corridor (C8), the post-route save (C2), hold in both modes (C5), the carry-in on the respin (C10).

## RTL freeze

The RTL was frozen at commit 5494810 for release 1.0. Release 1.1 changes `rtl/` once, for the clock gating of the measurement banks, with route-9's sign-off power as its reason (`runs/power-1.rst`, design review P1). Route-13 changes `rtl/reg_port.sv` once more, so that no reset clears the held request fields, with the crossing bench's failure as its reason (`runs/route-13.rst`). A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs:

- the model's tests, and a check that `tests/cases/` matches its generator;
- `signoff run signoff/iqc_engine.toml --only lock,design,bench`, then `--only mutants` and `--only coverage`;
- the bench's workload and lanes runs at three and five lanes, outside sign-off (`scripts/lane_count_sim.sh`);
- `scripts/xcheck.py`, a four-state Icarus simulation in which no control output is unknown after either reset;
- the crossing bench (`make crossing`, `tests/crossing/reg_reset_tb.sv` in Icarus): `reg_port` and `reg_bridge` joined through per-bit wire delays inside the 8 ns maximum delay, with `reg_rst_n` swept across writes and reads in 0.5 ns steps; every core access must be the issued one exactly or none. `make crossing-fault` applies `tests/crossing/reset_fields.patch` (the held fields under reset again) to a copy and requires the bench to fail;
- the flow through detailed placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply;
- `signoff run --early` on the placed database;
- `scripts/check_floorplan.py` (utilization, outline, halos, corridor, pin sides and pass-through columns, the single register stage, macro orientation, scan chains and their lockup latch, routing layers) and `scripts/check_spares.py` (spare area, coverage, cluster mix), each through `scripts/listed.py`, which passes only when every failed item of the check has its row in `signoff/pending` and every such row has a failure under it. `make spares-fault` removes the clusters at the pin edge of one delay-line macro, then those farthest from every macro in the open core, and each time runs the spare check through `scripts/listed.py` with `signoff/pending`, as CI does, and requires it to fail on `coverage` beyond the listed figures;
- `scripts/scan_shift_sim.py`, which shifts a pattern through all eight chains of the placed netlist in Icarus;
- a check that `signoff/iqc_engine.power.toml` matches its generator, `scripts/feed_points.py`.

`make signoff` rebuilds every result from a clean checkout: the stages through routing, the post-route optimization (`make optimize`: repair on extracted parasitics, then every signal net routed again), the ECO stage (`make eco`: hold, setup, slew and capacitance on the optimization's extraction, with only the changed nets routed again), the final database and GDS, the hand-off views, then the project's own checks on the routed design (the floorplan and spare scripts with `--tree`, the scan shift simulation on the final netlist, the four-state simulation), the whole `signoff run` of the base, and `make correlation`, which times the final database on sign-off's SPEF and on the flow's estimates (closure item C1, `scripts/correlation.py` through `scripts/listed.py`). It then builds the metal respin on the base's final database (`make respin-checks`: the patched copy and its generated cases, the traced nets, the incremental route, the carry-in report, equivalence, the base-layer XOR and its moved-cell test, the scan shift and the spare check) and runs the whole sign-off of `signoff/iqc_engine_respin.toml`. It fails if either revision fails. `make clock-report` measures the tree at the slow, typical and fast corners against the specification's targets, on placement estimates (`scripts/clock_reports.sh`). `make final-clock-report`, part of `make signoff`, does the same on the final database with sign-off's extraction at each corner. `make slew-report` lists the ten worst data-pin transitions of the final database on sign-off's extraction at each corner (`flow/slew_report.tcl`, a figure for the records, no check), and `make cell-groups` gives cells, area and power by group from sign-off's instance powers (`scripts/cell_groups.py`, which stops on an instance that no group takes). `make groute-estimate` reports the global-route stage's database on the flow's estimate and on the merged one (`runs/correlation-2.rst`). `make cts`, `make groute`, `make route`, `make gds` and `make handoff` stop at their stage. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes. The flow runs with eight threads unless `FLOW_THREADS` says otherwise; route-8 and route-9 ran every stage with `FLOW_THREADS=14`, so their figures are those of `FLOW_THREADS=14 make signoff`; route-10 ran at 8, route-11 at 6, route-12 and route-13 at 14. Runs at one thread count repeat: a clone of 56a00d8 rebuilt synthesis through the post-route round with the same netlist and the same round figures as route-8's build. The optimization and ECO stages share `flow/post_route.tcl`. `signoff run --record` wrote the figures in `runs/signoff.csv` (route-9's release runs, written by `make record`); `make record` writes them from the two report.json files (`scripts/record_figures.py`).

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off. Release 1.0's whole runs are route-9's: SIGNOFF PASS for the base, SIGNOFF PASS for the respin, both again with `--release`. Release 1.1's whole runs are route-12's (`runs/route-12.rst`). Route-13's are in `runs/route-13.rst`: SIGNOFF PASS for the base with `--release`, and SIGNOFF OPEN for the respin on a 'tool:' row, where its rtl check's default draw could not decide the retimed lane step. Route-10's and route-11's base sign-offs, on earlier states of release 1.1's flow, are SIGNOFF FAIL (`runs/route-10.rst`, `runs/route-11.rst`). For release 1.0, `make signoff` in a fresh clone gave the same verdicts and figures as route-9 (`runs/route-9.rst`).
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13, as installed; KLayout for the stream and the pictures; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest.
