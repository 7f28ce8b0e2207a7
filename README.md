# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros. The design has no hierarchy of hardened blocks, so flat timing across a hierarchy does not apply.

<img src="runs/route.png" width="320" alt="routed layout of run route-7">

Routed layout of run route-7 (`make route-picture`): delay lines in the south-west, banks in the north-west, the coefficient SRAM between them, logic to the east with bank control at the mouths of the bank channels, and the pass-through corridor along the east edge with its register at half height.

## State

The design is routed to GDS and is **not signed off**. The last whole sign-off of the base revision is that of route-7 (build of commit 33e22e9; the respin from 6190ae5): setup and hold are met at every corner in both modes, routing, DRC and LVS are clean, and three classes stay open, each in `signoff/pending` with its figure and cause. The verdict line reads SIGNOFF FAIL, because its record check compares with the figures of route-3 that `runs/signoff.csv` held when it ran; `make record` has since written route-7's figures there. Release 1.0 has not been made, since neither revision gives SIGNOFF PASS. Records are in `runs/`, this run's in `runs/route-7.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 122.88 MHz (8.138 ns), every corner, extracted | met: worst +0.115 ns at the slow corner, +1.661 typical, +2.361 fast | sign-off of route-7 |
| hold | met in both modes at every corner | met: +0.506 slow, +0.292 typical, +0.169 ns fast in func; +0.169 ns fast in shift | sign-off of route-7 |
| register clock | 50 MHz | met | sign-off of route-7 |
| rounding carry-in (respin) | at least 1 ns of setup slack, slow corner | +1.681 ns slow, +5.524 ns fast, on the respin without case analysis | respin of route-7 (`make respin-checks`) |
| clock insertion, port skew | the specification's clocking targets | mean `clk` arrival 2.217 ns slow, 1.399 typical, 0.940 fast; port registers within 0.304 ns of the mean, within the limit | sign-off of route-7 |
| clock pin slew | 150 ps at typical | **3 pins at 237.4 ps** on one leaf round the first delay line (open) | sign-off of route-7 |
| slew, capacitance | Liberty limits | no slew miss; **8 port input buffers at up to 318.8 fF** against 300 fF (open) | sign-off of route-7 |
| antenna | ratio 200 | **1 net at 273.5** (open) | sign-off of route-7 |
| routing, DRC | clean, no waiver | router clean; DRC clean (the kit's deck; density not checked) | sign-off of route-7 |
| LVS | clean | clean; the SRAMs are black boxes | sign-off of route-7 |
| cells | 39,027 synthesized (the specification's corrected size) | 39,027 synthesized (LANES = 3); 65,717 placed with port, repair, clock, hold and antenna cells and 4,240 spares | sign-off of route-7 |
| die area | at most 3,410,000 um² | 3,402,029 um² (1510.08 x 2252.88 um) | sign-off of route-7 |
| utilization | 52% before spares | 51.9% at the floorplan, 61.6% routed with macros, spares and repair | sign-off of route-7 |
| spare cells | at least 2%, every core point within 100 um | 59,237 um² in 212 clusters (7.0% of cell area); **the centre bands of the four two-port macros lie up to 131.2 um away** (listed miss) | `scripts/check_spares.py` on route-7 |
| scan | eight chains within 10%, lockup latch, no chain ending on a synchronizer | 790 x 7 and 789 flops, one lockup latch; shift simulation passes on the final netlist | route-7 |
| static IR drop | 2.5% per rail | 0.82% (9.9 mV) at 86.0 mW, typical corner, at the 613 feed points | sign-off of route-7 |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1024: 90,112 cycles for 88 slots | sign-off of route-7 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off of route-7 |
| mutants | 85% of 30, 70% of 20 control | 86.7% and 85% | sign-off of route-7 |
| metal respin | no cell added, moved or resized; base layers unchanged | 27 spare cells connected, 63 nets rerouted, none added, moved or resized; base-layer XOR clean on 8 layers and failing on a moved cell as it must; equivalence passes | respin of route-7 |

Open, in `signoff/pending`:

- **Clock pin slew:** 3 clock pins at 237.4 ps at the typical corner, against 150 ps. One `sg13g2_buf_16` drives a leaf net that runs 1.85 mm round the first delay line to registers on both of its sides.
- **Capacitance:** 8 port input buffers (`sg13g2_buf_1`) drive up to 318.8 fF, against 300 fF, at the slow corner. repair_design on the extracted parasitics in the fix stage did not take them.
- **Antenna:** 1 net at a ratio of 273.5, after three antenna passes in the fix stage.
- **Corridor:** 84 hold buffers of the register port's crossing stand in the corridor. The post-route round legalizes with a reach of 300 um and does not clear the corridor (`scripts/check_floorplan.py`).
- **Spares:** the centre bands of the two-port macros, 131.2 um against 100 um. After the respin, the two status clusters keep no spare flop.
- **Respin sign-off:** the respin's own checks pass (carry-in, equivalence, base-layer XOR, scan shift, spares with their listed misses, hand-off views). Its whole sign-off passes 27 groups, DRC, LVS, frozen and the zero-change goals among them, and fails only on the base's antenna, capacitance and clock-slew misses (listed for the respin afterwards) and on its record.
- **Post-route stage:** it saves its database after its last extraction, which drops the router's patches. The fix stage routes every signal net again to restore them; the stage itself is not yet changed, since that reruns it.
- `make signoff` has not been run from a fresh clone. This session ran its parts in the build folder of a checkout, with cached stages: the stages through `fix`, `final`, `gds`, `handoff`, `xcheck`, the own checks, the whole sign-off of the base, `make respin-checks` and the respin's sign-off.

Closed in this round, each at its cause (`runs/route-7.rst`):

- **C4, setup.** Global placement put bank control south of the bank stacks, so its nets to the port registers at the SRAM pins detoured round the macros (-3.797 ns at global route on route-5). Logic is now kept out of global placement there. Global route read -0.101 ns, the first extraction +0.108 ns, and sign-off +0.115 ns.
- **C5, hold.** Post-route repair works on sign-off's extraction with 0.25 ns in hand, which the full route after it partly spends. A hold gate that cost a setup path 0.66 ns is resized in the fix stage.
- **C2, C6, C7.** Post-route repair and the fix stage run as make stages. Slew misses fell from 350 on route-3 to none, capacitance misses from 214 to 8, and antenna nets from 89 to 1.
- **C3.** Port registers are within 0.304 ns of the mean arrival at sign-off.
- **C8, spares.** Spares are dont_touch from the tree on, and none was moved or resized.
- **C10.** The rounding carry-in has +1.681 ns on the respin without case analysis.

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

`make signoff` rebuilds every result from a clean checkout: the stages through routing, the post-route repair (`make eco`, one round unless `ECO_ROUNDS` asks for more), the fix stage (`make fix`), the final database and GDS, the hand-off views, then the project's own checks on the routed design (the floorplan and spare scripts with `--tree`, the scan shift simulation on the final netlist, the four-state simulation) and the whole `signoff run` of the base. It then builds the metal respin on the base's final database (`make respin-checks`: the patched copy and its generated cases, the traced nets, the incremental route, the carry-in report, equivalence, the base-layer XOR and its moved-cell test, the scan shift and the spare check) and runs the whole sign-off of `signoff/iqc_engine_respin.toml`. It fails if either revision fails. `make clock-report` measures the tree at the slow, typical and fast corners against the specification's targets. `make cts`, `make groute`, `make route`, `make gds` and `make handoff` stop at their stage. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes. The flow runs with eight threads (`FLOW_THREADS`), and its results repeat at that count; route-7 ran its placement stages with 6 and the rest with 14. `make record` writes the figures of the last whole sign-off of both revisions to `runs/signoff.csv` (`scripts/record_figures.py`).

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The last whole run is route-7's, with every miss in `signoff/pending`. `make signoff` has not yet been run end to end from a fresh clone.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13, as installed; KLayout for the stream and the pictures; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest.
