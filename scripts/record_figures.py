"""Write runs/signoff.csv, the main figures that sign-off's record check holds a run to, from report.json files."""
import argparse
import csv
import json
import sys

FIGURES = ["bench_sweep_cycles", "bench_sweep_slots", "cell_area_um2", "core_area_um2", "cycles_per_slot",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each sign-off run")
parser.add_argument("--out", default="runs/signoff.csv")
arguments = parser.parse_args()

rows = []
for path in arguments.reports:
    with open(path) as stream:
        report = json.load(stream)
    missing = [name for name in FIGURES if name not in report["figures"]]
    if missing:
        sys.exit(f"{path}: no figure {', '.join(missing)}")
    rows += [(report["name"], name, f"{report['figures'][name]:.6g}") for name in FIGURES]

with open(arguments.out, "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    writer.writerows(rows)
print(f"wrote {len(rows)} figures of {len(arguments.reports)} runs to {arguments.out}")
