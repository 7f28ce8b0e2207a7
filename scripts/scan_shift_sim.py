#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

OBSERVED = 256  # bits checked at each scan output once its chain is full
Q_DELAY_NS = 1
TIME_LIMIT_S = 600
SRAMS = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
         "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
HELD = {"clk": "clock", "reg_clk": "clock", "rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    index = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "chain":
            index = int(words[1])
            chains[index] = {"length": int(words[2]), "cells": []}
        elif len(words) == 2 and words[0] in ("flop", "latch") and index is not None:
            chains[index]["cells"].append((words[0], words[1]))
        elif words:
            fail(f"{path}:{number} is not a chain line: {line}")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in chains.items():
        flops = sum(kind == "flop" for kind, _ in chain["cells"])
        if flops != chain["length"] or flops == 0:
            fail(f"chain {index} lists {flops} flops under the length {chain['length']}")
    return chains


def sequential_cells(models):
    # kit cells with a flop or latch at an output, clock gates left out
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", models, re.S | re.M):
        name, ports, body = match.groups()
        if not re.search(r"\bihp_(dff|latch)", body):
            continue
        outputs = [port.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for port in group.split(",")]
        if "GCLK" in outputs:
            continue
        cells[name] = ([port.strip() for port in ports.split(",")], outputs)
    return cells


def delayed_model(name, ports, outputs):
    # IHP's models change Q in the same time step as the clock edge, so a flop
    # behind a clock gate or a tree captures the bit that its neighbour has just
    # launched. Every flop and latch output is therefore delayed here.
    lines = [f"module {name}_delayed ({', '.join(ports)});"]
    lines += [f"  {'output' if port in outputs else 'input'} {port};" for port in ports]
    lines += [f"  wire {port}_cell;" for port in outputs]
    pins = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
    lines.append(f"  {name} model ({pins});")
    lines += [f"  assign #{Q_DELAY_NS} {port} = {port}_cell;" for port in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_ports(netlist, top):
    match = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", netlist, re.S | re.M)
    if not match:
        fail(f"the netlist has no module {top}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(1), re.M):
        bits = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = abs(high - low) + 1
        ports[name] = (direction, bits)
    return ports


def verilog_name(name):
    # names as OpenDB writes them, with escaped brackets, become escaped identifiers
    return "\\" + name.replace("\\", "") + " "


def bench(top, ports, chains, cycles, width):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;",
             "  reg clock = 1'b0;", f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];", f"  integer length [0:{width - 1}];",
             f"  integer wrong [0:{width - 1}];", "  integer cycle;", "  integer index;", "  integer misplaced;", ""]
    pins = []
    for name, (direction, bits) in ports.items():
        if name in HELD:
            pins.append(f"    .{name}({HELD[name]})")
        elif direction == "input":
            pins.append(f"    .{name}({bits}'b0)")
        else:
            pins.append(f"    .{name}()")
    lines += [f"  {top} dut (", ",\n".join(pins), "  );", ""]
    lines += ["  task position(input integer chain, input integer place, input value, input [8 * 256:1] name);",
              f"    if (value !== stimulus[{cycles} - place][chain]) begin",
              "      misplaced = misplaced + 1;",
              "      if (misplaced <= 10)",
              f"        $display(\"chain %0d: %0s holds %b, but position %0d should hold %b\", chain, name, value, place, stimulus[{cycles} - place][chain]);",
              "    end",
              "  endtask", ""]
    lines += ["  initial begin", "    $readmemb(\"stimulus.mem\", stimulus);", "    misplaced = 0;"]
    for index in range(width):
        lines.append(f"    length[{index}] = {chains[index]['length']};")
        lines.append(f"    wrong[{index}] = -1;")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      #18;",
              f"      for (index = 0; index < {width}; index = index + 1)",
              "        if (cycle >= length[index] && wrong[index] < 0",
              "            && scan_out[index] !== stimulus[cycle - length[index]][index]) begin",
              "          wrong[index] = cycle;",
              "          $display(\"chain %0d: first wrong cycle %0d, scan_out %b where %b went in %0d cycles before\",",
              "                   index, cycle, scan_out[index], stimulus[cycle - length[index]][index], length[index]);",
              "        end",
              "      #2 clock = 1'b1;",
              "      #20 clock = 1'b0;",
              "    end",
              "    #18;"]
    # every listed flop holds the bit that its place in the chain says
    for index, chain in sorted(chains.items()):
        place = 0
        for kind, name in chain["cells"]:
            if kind == "flop":
                place += 1
                lines.append(f"    position({index}, {place}, dut.{verilog_name(name)}.Q, \"{name.replace(chr(92), '')}\");")
    lines += ["    $display(\"misplaced flops: %0d\", misplaced);", "    $display(\"shift done\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist in Icarus.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--top", default="iqc_engine")
    parser.add_argument("--work", type=Path, help="scratch folder, by default scan_shift beside the chain list")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    # Icarus 12 leaves every flop of the kit's models at X
    version = re.search(r"version (\d+)", subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout)
    if version is None or int(version.group(1)) < 13:
        fail("Icarus Verilog 13 or later is needed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cell_models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    sram_models = [kit / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    for path in [arguments.netlist, arguments.chains, *cell_models, *sram_models]:
        if not path.is_file():
            fail(f"{path} is missing")

    chains = read_chains(arguments.chains)
    netlist = arguments.netlist.read_text()
    ports = top_ports(netlist, arguments.top)
    width = ports.get("scan_in", (None, 0))[1]
    if width == 0 or ports.get("scan_out", (None, 0))[1] != width:
        fail("the netlist has no scan_in and scan_out buses of one width")
    if sorted(chains) != list(range(width)):
        fail(f"{arguments.chains} lists chains {sorted(chains)} for {width} scan ports")

    # flops and latches get their delayed models
    cells = sequential_cells(cell_models[0].read_text())
    used = {name for name in cells if re.search(rf"^\s*{name}\s", netlist, re.M)}
    if not used:
        fail("the netlist has no flop of the kit")
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(used)) + r")(\s)", re.M)
    netlist = pattern.sub(r"\1\2_delayed\3", netlist)

    work = arguments.work or arguments.chains.parent / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    (work / "netlist.v").write_text("`timescale 1ns/10ps\n" + netlist)
    (work / "delayed.v").write_text("`timescale 1ns/10ps\n" + "".join(delayed_model(name, *cells[name]) for name in sorted(used)))

    # one pseudo-random pattern for each chain, each different from the others
    cycles = max(chain["length"] for chain in chains.values()) + OBSERVED
    generators = [random.Random(1000 + index) for index in range(width)]
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    if len({tuple(bits) for bits in patterns}) != width:
        fail("two chains got the same pattern")
    with open(work / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    (work / "bench.v").write_text(bench(arguments.top, ports, chains, cycles, width))

    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", "bench.vvp",
                       "bench.v", "delayed.v", "netlist.v", *map(str, cell_models), *map(str, sram_models)]
    try:
        built = subprocess.run(compile_command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT_S)
        if built.returncode != 0:
            print(built.stdout + built.stderr)
            fail("iverilog stopped")
        run = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIME_LIMIT_S} s")
    (work / "run.log").write_text(run.stdout + run.stderr)

    wrong = {int(index) for index in re.findall(r"^chain (\d+): first wrong cycle", run.stdout, re.M)}
    misplaced = re.search(r"^misplaced flops: (\d+)", run.stdout, re.M)
    for line in run.stdout.splitlines():
        if line.startswith("chain "):
            print(line)
    if run.returncode != 0 or "shift done" not in run.stdout or misplaced is None:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("the simulation did not finish")
    for index, chain in sorted(chains.items()):
        result = "FAIL" if index in wrong else "pass"
        print(f"chain {index}: {chain['length']} flops, {cycles - chain['length']} bits checked at scan_out[{index}], {result}")
    if wrong or int(misplaced.group(1)) > 0:
        fail(f"wrong bits in {len(wrong)} of {len(chains)} chains, {misplaced.group(1)} flops off their listed place")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {cycles} cycles")


main()
