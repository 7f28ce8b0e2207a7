# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros. The design has no hierarchy of hardened blocks, so flat timing across a hierarchy does not apply.

<img src="runs/route.png" width="320" alt="routed layout of run route-8">

Routed layout of run route-8 (`make route-picture`): delay lines in the south-west, banks in the north-west, the coefficient SRAM between them, logic to the east with bank control at the mouths of the bank channels, and the pass-through corridor along the east edge with its register at half height.

## State

The design is routed to GDS and is **not signed off**. The last whole sign-off of the base revision is that of route-8: every stage from synthesis run again in one build folder with `FLOW_THREADS=14`, on the flow of commit 81c43b2; this README, the records and `signoff/pending` were written from that run in the commit that follows it. Its verdict is SIGNOFF FAIL: setup misses at the slow corner by 0.128 ns on 2 endpoints, and two delay-line enables and two port input buffers miss their slew and capacitance limits; antenna and clock-pin slew, open on route-7, pass, and their stale rows in `signoff/pending` failed those groups in this run (the rows are now removed). Route-7 met setup (+0.115 ns) with those two classes open; route-8 closed them, and its fix stage lost setup and two slew pins after the post-route round had met them (`runs/route-8.rst`). Release 1.0 has not been made. Records are in `runs/`, this run's in `runs/route-8.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 122.88 MHz (8.138 ns), every corner, extracted | **-0.128 ns at the slow corner** (2 of 12,812 endpoints, TNS -0.181 ns, bank control `macro_men[0]`); +1.756 typical, +2.423 fast | sign-off of route-8 |
| hold | met in both modes at every corner | met: +0.433 slow, +0.221 typical, +0.105 ns fast, in func and in shift | sign-off of route-8 |
| register clock | 50 MHz | met | sign-off of route-8 |
| rounding carry-in (respin) | at least 1 ns of setup slack, slow corner | +1.708 ns slow, +5.527 ns fast, on the respin without case analysis | respin of route-8 (`make respin-checks`) |
| clock insertion, port skew | the specification's clocking targets | mean `clk` arrival 2.222 ns slow, 1.403 typical, 0.943 fast; port skew 0.236 ns, within the limit | sign-off of route-8 |
| clock pin slew | 150 ps at typical | met: worst 69.1 ps | sign-off of route-8 |
| slew, capacitance | Liberty limits | **A_WEN and A_MEN of the third delay line at 1.334 ns** (limit 0.595 ns, slow); **2 `tx_in` input buffers at up to 324.5 fF** against 300 fF (open) | sign-off of route-8 |
| antenna | ratio 200 | met: no net over | sign-off of route-8 |
| routing, DRC | clean, no waiver | router clean; DRC clean (the kit's deck; density not checked) | sign-off of route-8 |
| LVS | clean | clean; the SRAMs are black boxes | sign-off of route-8 |
| cells | 39,027 synthesized (the specification's corrected size) | 39,027 synthesized (LANES = 3); 65,749 placed with port, repair, clock, hold and antenna cells and 4,240 spares | sign-off of route-8 |
| die area | at most 3,410,000 um² | 3,402,029 um² (1510.08 x 2252.88 um) | sign-off of route-8 |
| utilization | 52% before spares | 51.9% at the floorplan, 61.7% routed with macros, spares and repair | sign-off of route-8 |
| corridor | only the bus, its repeaters and spares | met (`scripts/check_floorplan.py` on the final database) | route-8 |
| spare cells | at least 2%, every core point within 100 um | **the centre bands of the four two-port macros lie up to 131.2 um away** (listed miss); area and the rest pass | `scripts/check_spares.py --tree` on route-8 |
| scan | eight chains within 10%, lockup latch, no chain ending on a synchronizer | 790 x 7 and 789 flops, one lockup latch; shift simulation passes on the final netlist | route-8 |
| static IR drop | 2.5% per rail | 0.73% (8.7 mV) at 86.5 mW, typical corner, at the 613 feed points | sign-off of route-8 |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1024: 90,112 cycles for 88 slots | sign-off of route-8 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off of route-8 |
| mutants | 85% of 30, 70% of 20 control | 86.7% and 85% | sign-off of route-8 |
| metal respin | no cell added, moved or resized; base layers unchanged; carry-in at least 1 ns | 27 spare cells connected, 63 nets rerouted, none added, moved or resized; base-layer XOR clean and failing on a moved cell as it must; equivalence passes; carry-in +1.708 ns slow, +5.527 ns fast without case analysis | respin of route-8 |

Open, in `signoff/pending`:

- **Setup:** -0.128 ns at the slow corner on two bank-control registers. The post-route round read +0.354 ns on the same design, and the fix stage's full route lost it. The path's cells and wire lengths are the same after both stages, so the cause is not yet found (`runs/route-8.rst`).
- **Slew and capacitance:** the third delay line's write and macro enables at 1.334 ns of slew, where the fix stage's repair_design put an `sg13g2_buf_1` fanout buffer on their 770 um net in place of the round's `sg13g2_buf_4`; two `tx_in` port buffers at 306.3 and 324.5 fF that read under 0.2 pF at the stage's first extraction, on nets of the same length (cause not found).
- **Spares:** the centre bands of the two-port macros, 131.2 um against 100 um. After the respin, the two status clusters keep no spare flop.
- **Respin sign-off:** the respin's own checks pass (carry-in, equivalence, base-layer XOR, scan shift, hand-off views; spares with their listed misses). Its whole sign-off passes 26 groups, DRC, LVS, equiv, frozen and the zero-change goals among them, and reads SIGNOFF FAIL on the base's setup miss and on route-7's respin rows for antenna and clocks, which nothing failed under and which are now removed; the base's electrical misses are held open.
- `make signoff` has not been run from a fresh clone. Route-8 ran every stage from an empty build folder in a checkout, with the stages started by hand in make's order; its own checks and both sign-offs were started by hand with the commands of `make signoff`, the sign-offs with `--record`.

Closed in route-8, each at its cause (`runs/route-8.rst`):

- **Clock-pin slew (C3).** Registers that the tree builder hung on branch nets, and clock gates far from their buffers, get a buffer of their own beside them: worst 69.1 ps at the typical corner at sign-off, against 237.4 ps on route-7.
- **Antenna (C7).** Up to five antenna passes, with every dont_touch net released for the diodes: no net over the ratio, against one on route-7.
- **Corridor (C8).** Post-route legalization runs with the corridor blocked: no cell in it that does not belong there, against 84 hold buffers on route-7.
- **Post-route save (C2).** The round saves its database before its last extraction, and its full route ended with no marker.
- **C4, C5, C10** as on route-7: bank control at the channel mouths, hold met in both modes with +0.105 ns at the fast corner, the carry-in on the respin.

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

`make signoff` rebuilds every result from a clean checkout: the stages through routing, the post-route repair (`make eco`, one round unless `ECO_ROUNDS` asks for more), the fix stage (`make fix`), the final database and GDS, the hand-off views, then the project's own checks on the routed design (the floorplan and spare scripts with `--tree`, the scan shift simulation on the final netlist, the four-state simulation) and the whole `signoff run` of the base. It then builds the metal respin on the base's final database (`make respin-checks`: the patched copy and its generated cases, the traced nets, the incremental route, the carry-in report, equivalence, the base-layer XOR and its moved-cell test, the scan shift and the spare check) and runs the whole sign-off of `signoff/iqc_engine_respin.toml`. It fails if either revision fails. `make clock-report` measures the tree at the slow, typical and fast corners against the specification's targets. `make cts`, `make groute`, `make route`, `make gds` and `make handoff` stop at their stage. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes. The flow runs with eight threads unless `FLOW_THREADS` says otherwise; route-8 ran every stage with `FLOW_THREADS=14`, so its figures are those of `FLOW_THREADS=14 make signoff`. The post-route stages share `flow/post_route.tcl`. `signoff run --record` wrote route-8's figures to `runs/signoff.csv`; `make record` writes them from the two report.json files (`scripts/record_figures.py`).

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The last whole run is route-8's, with every miss in `signoff/pending`. `make signoff` has not yet been run end to end from a fresh clone.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13, as installed; KLayout for the stream and the pictures; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest.
