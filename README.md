# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`, one flat block with 13 SRAM macros.

<img src="runs/place.png" width="320" alt="placement of run place-1g">

Placement of run place-1g: delay lines in the south-west, banks in the north-west, the fit band and coefficient SRAM between them, logic to the east, the pass-through corridor along the east edge with its register at half height.

## State

The design is placed on its floorplan and meets the placement timing target. It is not routed and not signed off. Figures come from runs place-1g and cts-1c, both made from commit e44c305, unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 122.88 MHz (8.138 ns), slow corner | placed WNS -0.092 ns, TNS -0.092 ns (target: no worse than -0.41 ns at placement); global routing of place-1e read -4.61 ns, fixed in the RTL since but not routed again | place-1g |
| clock tree, setup and hold | met at sign-off | after the tree and repair: setup WNS -0.125 ns, hold WNS +0.030 ns at both corners, with placement parasitics; not routed | cts-1c |
| register clock | 50 MHz | met at placement, worst slack +9.47 ns | place-1e |
| rounding carry-in path (respin) | at least 1 ns setup slack | +1.227 ns at the slow corner and +5.094 ns at the fast corner with the enable at 1, placed | place-1g |
| SRAM read nets | below 64 fF | worst 20.1 fF; worst read-path slack +0.615 ns, placed | place-1g |
| cells | about 32,000 | 39,040 synthesized with 13 macros (LANES = 3, the smallest allowed); 55,454 placed, of which 5,697 port and repair buffers and 3,700 spare cells | place-1g |
| utilization | 52% before spares | 51.9% at the floorplan, 56% after placement with repair and spares | place-1g |
| spare cells | at least 2%, every core point within 100 um | 51,692 um² in 185 clusters (7% of cell area); only the centre bands of the four two-port macros lie beyond 100 um | place-1g |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1,024: 90,112 cycles for 88 slots | bench run workload |
| mutants | 85% of 30, 70% of 20 control | 26 of 30 (86.7%) and 17 of 20 | CI run of 1069c95 |
| static IR drop | 2.5% per rail | not run | |
| scan | eight chains within 10% | eight chains of 777 to 784 flops, stitched by OpenROAD; no lockup latch yet | place-1g |

What is closed: the specification, interface specification and reference model; the RTL at LANES = 3; the self-checking bench (eight runs, passing, and the workload and lanes runs at three and five lanes); constraints for `func` and `shift` (early sign-off passes); synthesis, floorplan, macro and pin placement, power grid, spare clusters, scan stitching and placement, all from `make`. `make cts` builds the clock trees and repairs setup and hold after them.

What is open: routing. Global routing of the clock-tree database stopped with 4,851 overflowed edges, all in the channels between the SRAMs (run route-1 in `runs/cts-1.rst`). Also open: the registers' 2.4 to 3.8 ns of insertion delay and the spread of the port registers' clock arrivals; detailed routing, fill and GDS; the whole sign-off run (slack with extracted parasitics, hold, the fast corner, IR drop, DRC, LVS, equivalence); lockup latches and the register-domain chain tail; the scan shift simulation; coverage; the trial of the late changes; the hand-off views. The mutant bars are met, by one mutant over all modules, and the draw changes with the RTL (`runs/mutants-1.rst`). The locked cell limit (64,000) is twice the statement of work's 32,000 and is listed in `signoff/pending`.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs:

- the model's tests, and a check that `tests/cases/` matches its generator;
- the bench's workload and lanes runs at three and five lanes, outside sign-off (`scripts/lane_count_sim.sh`);
- `signoff run signoff/iqc_engine.toml --only lock,design,bench`, then `--only mutants`;
- the flow through detailed placement (`make place`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply;
- `signoff run --early` on the placed database;
- `scripts/check_floorplan.py` (utilization, outline, halos, corridor, pin sides and pass-through columns, macro orientation, scan chains, routing layers) and `scripts/check_spares.py` (spare area, coverage, cluster mix).

`make cts` builds the clock trees and repairs timing after them, `make groute` and `make route` route globally and in detail, `make gds` streams the routed design, and `make picture` draws `runs/place.png`. Every stage saves a database under `build/iqc_engine/` and is redone only when the content of its inputs changes.

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off; so far its lock, design, bench, mutants and early checks have been run on this design.
- Yosys with read_slang, OpenROAD and Verilator, as installed; the IHP SG13G2 kit in `$PDK_ROOT`.
- Python 3 with NumPy and pytest; KLayout for the picture.
