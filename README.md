# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`.

## State

This is a work-in-progress snapshot. The RTL passes the self-checking bench under `signoff run --only lock,design,bench` (commit a64cb52). No synthesis of the whole design, placement or other sign-off check has been run yet, so there is no layout picture.

| target | specification | measured |
|---|---|---|
| core clock | 122.88 MHz (8.138 ns), slow corner | not yet run |
| register clock | 50 MHz | not yet run |
| cells | about 32,000 | not yet synthesized |
| utilization | 52% before spares | not yet placed |
| static IR drop | 2.5% per rail | not yet run |
| throughput | one slot per 1,024 cycles (at most 1,025) | 1,024: 65,536 cycles for 64 slots, bench run workload, commit a64cb52 |

What exists:
- The reference model (`model/`), with its tests, and the generator of the bench's inputs (`tests/cases/generate.py`).
- The RTL (`rtl/`), with LANES = 4 so far. Unit syntheses counted about 21,700 cells for the four lanes and 7,300 for the fit unit; the lane count is set once the whole design is synthesized.
- The self-checking testbench (`tb/`), eight runs, all passing on the RTL: workload, lanes, fit, links, resets, capture, passthrough and regmap.
- Draft documents (`doc/`) and draft constraints (`constraints/`).
- The beginning of the flow (`flow/`).

What is still open: every sign-off check beyond lock, design and bench (mutants and coverage first), synthesis and the lane count, the floorplan, placement, routing and the hand-off views.

## Test command

`make ci` runs the model's tests, checks that the generated test inputs in `tests/cases/` match their generator, and runs `signoff run signoff/iqc_engine.toml --only lock,design,bench`. CI calls it through `.ci/run`.

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off. So far only its lock, design and bench checks have been run on this design.
- Python 3 with NumPy and pytest.
- Yosys, OpenROAD and Verilator, as installed on the machine.
