#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

def fail(text):
    print(f"XCHECK FAIL: {text}")
    sys.exit(1)


def copy_rtl(source, target):
    design = json.loads((ROOT / "design.json").read_text())
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        path = source / Path(name).name
        if not path.is_file():
            fail(f"{path} is missing")
        copy = target / path.name
        shutil.copyfile(path, copy)
        files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description="four-state check that no control output of iqc_engine is unknown after reset")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files named in design.json")
    parser.add_argument("--out", default="build/xcheck", help="work folder, emptied first")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the simulation")
    args = parser.parse_args()
    os.chdir(ROOT)

    # tools and kit models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in MACROS]
    libraries = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    for path in models + libraries:
        if not path.is_file():
            fail(f"{path} is missing")

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    rtl = copy_rtl(Path(args.rtl), out / "rtl")

    # compile, with the kit's functional SRAM models and its cell library
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(out / "xcheck.vvp")]
    for library in libraries:
        command += ["-l", str(library)]
    command += [str(path) for path in models] + rtl + ["tb/xcheck_tb.sv"]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    compiled = subprocess.run(command, capture_output=True, text=True)
    log = compiled.stdout + compiled.stderr
    (out / "compile.log").write_text(log)
    if compiled.returncode != 0:
        print("\n".join(log.splitlines()[-10:]))
        fail(f"compile error, see {out / 'compile.log'}")

    # an Icarus that leaves the cells' delayed timing-check nets undriven turns every clock gate into X
    if "will not be driven" in log:
        fail(f"{shutil.which('iverilog')} leaves the kit cells' delayed nets undriven, see {out / 'compile.log'}")

    # simulate
    try:
        run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = run.stdout + run.stderr
    (out / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("ERROR", "xcheck:")):
            print(line)
    verdicts = [line for line in lines if line.startswith("XCHECK")]
    if run.returncode != 0 or not verdicts or verdicts[-1] != "XCHECK PASS" or len(verdicts) != 1:
        fail(f"see {out / 'run.log'}")
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
