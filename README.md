# Colymbus-IQC

Colymbus-IQC is the IQ-imbalance calibration engine of a four-chain cellular transceiver, on IHP SG13G2 at 122.88 MHz. It measures looped-back transmit tones and their images with sliding-DFT lanes, fits a 16-tap widely linear compensator for each chain and gain state, and writes the coefficients to the receive front end. It also carries the transmit path's 256-bit bus through one register stage. The level is `iqc_engine`.

## State

This is a work-in-progress snapshot. No synthesis, placement or sign-off run has been made yet, so there is no layout picture and no measured figure.

| target | specification | measured |
|---|---|---|
| core clock | 122.88 MHz (8.138 ns), slow corner | not yet run |
| register clock | 50 MHz | not yet run |
| cells | about 32,000 | not yet synthesized |
| utilization | 52% before spares | not yet placed |
| static IR drop | 2.5% per rail | not yet run |
| throughput | one slot per 1,024 cycles | not yet simulated |

What exists:
- The reference model (`model/`), with its tests, and the generator of the bench's inputs (`tests/cases/generate.py`).
- A first version of the RTL (`rtl/`), which has not been linted, simulated or synthesized as a whole yet.
- A first testbench (`tb/`), which has not been run yet.
- Draft documents (`doc/`) and draft constraints (`constraints/`).
- The beginning of the flow (`flow/`).

What is still open: every sign-off check, the bench on the RTL, synthesis and the lane count, the floorplan, placement, routing and the hand-off views.

## Test command

`make ci` runs the model's tests and checks that the generated test inputs in `tests/cases/` match their generator. CI calls it through `.ci/run`.

## Tools

- The machine's `signoff` command is the project's sign-off. Only its SIGNOFF PASS counts as signed off. It has not been run on this design yet.
- Python 3 with NumPy and pytest.
- Yosys, OpenROAD and Verilator, as installed on the machine.
