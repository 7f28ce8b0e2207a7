#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit(subprocess.run(["openroad", "-python", "-exit", __file__, *sys.argv[1:]]).returncode)

ROOT = Path(__file__).resolve().parent.parent
UTILIZATION = 0.52
ASPECT = 2.0 / 3.0
PIN_HALO = 10.0
EDGE_HALO = 40.0
PAIR_GAP = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 80.0, "RM_IHPSG13_1P_256x32_c2_bm_bist": 130.0}
CORRIDOR = (110.0, 250.0)  # width range of the pass-through corridor
CHAINS = 8
BALANCE = 0.10
LOCKUP = "sg13g2_dllrq"
REGISTER_CHAIN = 5  # the constraints time scan_out[5] against reg_clk
SYNC_FIRST = "sync_meta"  # first stage of sync_2ff and reset_sync
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WEST = ("clk", "rst_n", "rx_data", "coef_")
EAST = ("reg_", "tone_", "scan_")
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

failures = []


def expect(condition, message, item=None):
    if not condition:
        caller = sys._getframe(1).f_code.co_name
        failures.append((item or caller.removeprefix("check_").replace("_", "-"), message))
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(inst):
    # the kit's SRAMs have every signal pin on the bottom edge of the unrotated macro
    return "north" if inst.getOrient() == "MX" else "south"


def halo_box(block, inst):
    # the smallest hard blockage around the macro is its halo
    bounds = box(block, inst.getBBox())
    core = box(block, block.getCoreArea())
    around = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    around = [halo for halo in around if halo[0] <= bounds[0] + 0.01 and halo[1] <= bounds[1] + 0.01
              and halo[2] >= bounds[2] - 0.01 and halo[3] >= bounds[3] - 0.01]
    if not expect(around, f"{inst.getName()} has no halo"):
        return bounds
    halo = min(around, key=lambda item: (item[2] - item[0]) * (item[3] - item[1]))
    margins = {"west": bounds[0] - halo[0], "south": bounds[1] - halo[1], "east": halo[2] - bounds[2], "north": halo[3] - bounds[3]}
    at_core = {"west": halo[0] <= core[0] + 0.01, "south": halo[1] <= core[1] + 0.01, "east": halo[2] >= core[2] - 0.01, "north": halo[3] >= core[3] - 0.01}
    pins = pin_edge(inst)
    expect(abs(margins[pins] - PIN_HALO) < 0.01, f"{inst.getName()} keeps {margins[pins]:.2f} um on its pin edge, not {PIN_HALO}")
    for side, margin in margins.items():
        expect(at_core[side] or margin >= PIN_HALO - 0.01, f"{inst.getName()} keeps only {margin:.2f} um on its {side} edge")
    return halo


def utilization(block):
    core = box(block, block.getCoreArea())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(SKIPPED) or inst.getName().startswith("spare"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area / ((core[2] - core[0]) * (core[3] - core[1])), core


def check_outline(floorplan):
    used, core = utilization(floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    expect(abs(used - UTILIZATION) <= 0.01, f"floorplan utilization {used:.3f}, target {UTILIZATION}")
    expect(abs(width / height - ASPECT) <= 0.01, f"core {width:.1f} x {height:.1f} um is not 2:3")
    return used


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expect(len(macros) == 13, f"{len(macros)} macros, 13 expected")
    grid = block.getTech().getManufacturingGrid() or 1
    for inst in macros:
        bounds = box(block, inst.getBBox())
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"), f"{inst.getName()} is {inst.getPlacementStatus()}")
        expect(bounds[0] >= core[0] and bounds[1] >= core[1] and bounds[2] <= core[2] and bounds[3] <= core[3], f"{inst.getName()} leaves the core")
        x, y = inst.getLocation()
        expect(x % grid == 0 and y % grid == 0, f"{inst.getName()} is off the manufacturing grid")
        for other in macros:
            if other.getName() < inst.getName():
                expect(not overlap(bounds, box(block, other.getBBox())), f"{inst.getName()} overlaps {other.getName()}")

    by_kind = {}
    for inst in macros:
        by_kind.setdefault(inst.getMaster().getName(), []).append(inst)
    lines = sorted(by_kind.get("RM_IHPSG13_2P_512x32_c2_bm_bist", []), key=lambda inst: inst.getBBox().yMin())
    banks = sorted(by_kind.get("RM_IHPSG13_1P_256x32_c2_bm_bist", []), key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    store = by_kind.get("RM_IHPSG13_1P_256x16_c2_bm_bist", [])
    expect(len(lines) == 4 and len(banks) == 8 and len(store) == 1, "macro counts by kind are not 4, 8 and 1")

    # facing pairs: lower macro mirrored with its pins up, 80 um (delay lines) or 130 um (banks) between the pin edges
    for column in (lines, banks[:4], banks[4:]):
        lefts = {inst.getBBox().xMin() for inst in column}
        expect(len(lefts) == 1, f"{[inst.getName() for inst in column]} do not stand in one column")
        for lower, upper in zip(column[0::2], column[1::2]):
            expect(lower.getOrient() == "MX" and upper.getOrient() == "R0", f"{lower.getName()} and {upper.getName()} do not face each other")
            gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
            expect(abs(gap - PAIR_GAP[lower.getMaster().getName()]) < 0.5, f"{lower.getName()} and {upper.getName()} are {gap:.2f} um apart")
    if lines:
        expect(abs(microns(block, lines[0].getBBox().xMin()) - core[0]) < 0.5, "delay lines are not on the west edge")
    if lines and banks and store:
        top_of_lines = max(inst.getBBox().yMax() for inst in lines)
        bottom_of_banks = min(inst.getBBox().yMin() for inst in banks)
        expect(top_of_lines < store[0].getBBox().yMin() and store[0].getBBox().yMax() < bottom_of_banks,
               "the coefficient store is not between the delay lines and the banks")
    return macros


def repeater(inst, visited=None):
    # buffers, hold delay gates and ties that serve the port nets, the
    # pass-through register or the spare clusters may stand in the corridor
    visited = set() if visited is None else visited
    if inst.getName() in visited or not inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_tie", "sg13g2_dlygate")):
        return False
    visited.add(inst.getName())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getBTerms():
            return True
        for other in net.getITerms():
            name = other.getInst().getName()
            if name.startswith(("u_tx_stage.", "spare")) or (other.getInst() != inst and repeater(other.getInst(), visited)):
                return True
    return False


def check_cells(block, core, macros):
    halos = [(inst.getName(), halo_box(block, inst)) for inst in macros]
    # the corridor is the blockage along the whole east edge of the core
    corridor_left = core[2]
    for blockage in block.getBlockages():
        x1, y1, x2, y2 = box(block, blockage.getBBox())
        if abs(x2 - core[2]) < 0.01 and abs(y1 - core[1]) < 0.01 and abs(y2 - core[3]) < 0.01:
            corridor_left = min(corridor_left, x1)
    width = core[2] - corridor_left
    expect(CORRIDOR[0] <= width <= CORRIDOR[1], f"the east corridor is {width:.1f} um wide, not {CORRIDOR[0]:.0f} to {CORRIDOR[1]:.0f} um")
    nearest_macro = max(microns(block, inst.getBBox().xMax()) for inst in macros)
    expect(nearest_macro + EDGE_HALO <= corridor_left, f"a macro halo reaches into the corridor at {nearest_macro + EDGE_HALO:.1f} um")
    in_halo, in_corridor, tx_rows = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED):
            continue
        bounds = box(block, inst.getBBox())
        for name, halo in halos:
            if overlap(bounds, halo):
                in_halo.append(f"{inst.getName()} in the halo of {name}")
                break
        name = inst.getName()
        if name.startswith("u_tx_stage.") and "df" in master.getName():
            tx_rows.append((bounds[1] + bounds[3]) / 2)
            expect(bounds[0] >= corridor_left, f"{name} is outside the corridor")
        elif (bounds[0] + bounds[2]) / 2 > corridor_left and not name.startswith("spare") and not repeater(inst):
            in_corridor.append(name)
    expect(not in_halo, f"{len(in_halo)} cells in macro halos, first {in_halo[:3]}", "halo")
    expect(not in_corridor, f"{len(in_corridor)} cells other than the pass-through register in the corridor, first {in_corridor[:3]}", "corridor")
    expect(len(tx_rows) == 256, f"{len(tx_rows)} pass-through flops, 256 expected")
    if tx_rows:
        middle = (min(tx_rows) + max(tx_rows)) / 2
        expect(abs(middle - (core[1] + core[3]) / 2) < 0.05 * (core[3] - core[1]), f"the pass-through register stands at {middle:.0f} um, not at half height")
    return width


def pin_shapes(block, bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            yield shape.getTechLayer().getName(), box(block, shape)


def check_pins(block):
    die = box(block, block.getDieArea())
    sides = {}
    tx = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin_shapes(block, bterm)}
            expect(layers == {"TopMetal1"}, f"supply pin {name} is on {sorted(layers)}, not TopMetal1")
            continue
        shapes = list(pin_shapes(block, bterm))
        if not expect(len(shapes) == 1, f"{name} has {len(shapes)} pin shapes"):
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        side = "west" if x1 <= die[0] + 0.01 else "east" if x2 >= die[2] - 0.01 else "south" if y1 <= die[1] + 0.01 else "north" if y2 >= die[3] - 0.01 else "inside"
        sides[name] = (side, layer, (y1 + y2) / 2)
        match = re.fullmatch(r"tx_(in|out)\[(\d+)\]", name)
        if match:
            tx.setdefault(int(match[2]), {})[match[1]] = ((x1 + x2) / 2, side, layer)
            continue
        wanted = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else None
        expect(side == wanted and layer == "Metal3", f"{name} is on the {side} edge on {layer}, wanted the {wanted} edge on Metal3")
    expect(len(tx) == 256, f"{len(tx)} pass-through bit columns, 256 expected")
    previous = None
    for bit in sorted(tx):
        ends = tx[bit]
        if not expect(set(ends) == {"in", "out"}, f"tx bit {bit} lacks a pin"):
            continue
        expect(ends["in"][1:] == ("north", "Metal4") and ends["out"][1:] == ("south", "Metal4"), f"tx bit {bit} pins are {ends}")
        expect(abs(ends["in"][0] - ends["out"][0]) < 0.005, f"tx bit {bit} in and out are not in one column")
        expect(previous is None or ends["in"][0] > previous, f"tx bit {bit} is not east of bit {bit - 1}")
        previous = ends["in"][0]
    register = [place for name, (side, _, place) in sides.items() if name.startswith("reg_")]
    scan = [place for name, (side, _, place) in sides.items() if name.startswith("scan_")]
    if register and scan:
        expect(max(scan) < min(register), "scan pins are not south of the register port")


def check_layers(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and not shape.isVia():
                    expect(layer.getName() != "TopMetal2", f"supply {net.getName()} has a TopMetal2 wire")
    place = (ROOT / "flow/global_place.tcl").read_text()
    expect(re.search(r"set_routing_layers\s+-signal\s+Metal[12]-Metal5\s+-clock\s+Metal[1-4]-Metal5\b", place),
           "signal and clock routing do not end at Metal5")
    expect("TopMetal2" not in (ROOT / "flow/pdn.tcl").read_text(), "the grid uses TopMetal2")


def buffered(net):
    # the net and every net behind buffers and delay cells that repair put on it
    reached, waiting = [], [net]
    while waiting:
        item = waiting.pop()
        reached.append(item)
        for iterm in item.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "A" and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = next((other.getNet() for other in inst.getITerms() if other.getMTerm().getName() == "X"), None)
                if output is not None:
                    waiting.append(output)
    return reached


def check_scan(block):
    def clock_port(net):
        # back through clock buffers, inverters and clock gates to the port
        seen = set()
        while net is not None and not net.getBTerms() and net.getName() not in seen:
            seen.add(net.getName())
            driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            source = driver and (driver.findITerm("CLK") or driver.findITerm("A"))
            net = source.getNet() if source else None
        return net.getBTerms()[0].getName() if net is not None and net.getBTerms() else None

    chains, lockups, chained, repeated = [], 0, set(), []
    for index in range(CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        if not expect(start is not None and start.getNet() is not None, f"scan_in[{index}] is not connected"):
            continue
        net, length, last, seen = start.getNet(), 0, None, set()
        domain, latched = "clk", False
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            reached = buffered(net)
            if any(bterm.getName() == f"scan_out[{index}]" for item in reached for bterm in item.getBTerms()):
                break
            loads = [iterm for item in reached for iterm in item.getITerms()]
            latch = next((iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "D"
                          and iterm.getInst().getMaster().getName().startswith(LOCKUP)), None)
            if latch is not None:
                # a lockup latch is passed from D to Q and is no bit of the chain
                lockups += 1
                gate = clock_port(latch.findITerm("GATE_N").getNet())
                expect(gate == "clk", f"lockup latch {latch.getName()} is gated from {gate}, not clk")
                latched = True
                net = latch.findITerm("Q").getNet()
                continue
            following = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if not following:
                net = None
                break
            flop = following[0].getInst()
            clock = clock_port(flop.findITerm("CLK").getNet())
            expect(clock in ("clk", "reg_clk"), f"{flop.getName()} is clocked from {clock}")
            if clock == "reg_clk" and domain != "reg_clk":
                expect(latched, f"chain {index} enters reg_clk at {flop.getName()} without a lockup latch")
            if clock != "reg_clk" and domain == "reg_clk":
                expect(False, f"chain {index} returns to {clock} at {flop.getName()}, so its reg_clk flops are not its tail")
            if flop.getName() in chained:
                repeated.append(flop.getName())
            chained.add(flop.getName())
            domain, latched = clock, False
            length, last = length + 1, flop.getName()
            net = flop.findITerm("Q").getNet()
        if expect(net is not None, f"chain {index} does not reach scan_out[{index}]"):
            chains.append(length)
            expect((domain == "reg_clk") == (index == REGISTER_CHAIN),
                   f"chain {index} ends in {domain}, and only chain {REGISTER_CHAIN} may end in reg_clk")
            expect(last is None or SYNC_FIRST not in last, f"chain {index} ends on the synchroniser stage {last}")
    expect(not repeated, f"{len(repeated)} flops are in two chains, first {repeated[:3]}")
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    enable = block.findBTerm("scan_en")
    enabled = {item.getName() for item in buffered(enable.getNet())} if enable is not None and enable.getNet() is not None else set()
    loose = [inst.getName() for inst in scan_flops if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in enabled]
    expect(not loose, f"{len(loose)} scan flops have SCE off the scan_en net, first {loose[:3]}")
    print(f"lockup latches in the scan chains: {lockups}")
    if chains:
        expect(sum(chains) == len(scan_flops), f"chains hold {sum(chains)} of {len(scan_flops)} scan flops")
        expect(max(chains) <= (1 + BALANCE) * min(chains), f"chain lengths {chains} are not within 10%")
    return chains


def main():
    placed = Path(sys.argv[1] if len(sys.argv) > 1 else "build/iqc_engine/place.odb")
    floorplan = Path(sys.argv[2] if len(sys.argv) > 2 else placed.parent / "floorplan.odb")
    used = check_outline(load(floorplan))
    block = load(placed)
    placed_used, core = utilization(block)
    macros = check_macros(block, core)
    corridor = check_cells(block, core, macros)
    check_pins(block)
    check_layers(block)
    chains = check_scan(block)
    print(f"floorplan utilization {100 * used:.1f}%, placed {100 * placed_used:.1f}%, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"corridor {corridor:.1f} um, scan chains {chains}")
    for item, failure in failures:
        print(f"FAIL {item}: {failure}")
    print(f"{'FLOORPLAN FAIL' if failures else 'FLOORPLAN PASS'}: {len(failures)} failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
