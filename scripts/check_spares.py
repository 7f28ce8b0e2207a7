#!/usr/bin/env python3
"""Measure the spare clusters of a placed database: area share, distance from every core point, and mix."""

import math
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit(subprocess.run(["openroad", "-python", "-exit", __file__, *sys.argv[1:]]).returncode)

SHARE = 0.02
REACH = 100.0
STEP = 5.0
BUCKET = 50.0
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# the worst distances that signoff/pending lists inside the two-port macros: the centre
# bands, which no row brings within REACH, and the strips beside them, which a row does
LISTED_WORST = {"two-port-centre": 131.2, "two-port-side": 115.4}
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
FLOP = "sg13g2_sdfrbpq_1"
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
MIX = {
    FLOP: 2,
    "sg13g2_inv_1": 2,
    "sg13g2_inv_2": 1,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_xor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_a22oi_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_tielo": 5,
    "sg13g2_tiehi": 1,
}
KINDS = {"flop", "inv", "nand", "nor", "xor", "a21oi", "a22oi", "mux", "buf", "tielo", "tiehi"}
NAME = re.compile(r"(spare_.+)_([a-z][a-z0-9]*)_(\d+)")

failures = []
TREE = False
RESPIN = False
used = {}


def expect(condition, message, item):
    if not condition:
        failures.append((item, message))
    return condition


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def on_ungated_clock(net):
    # follow buffers and inverters of the tree up to the clk port; a clock gate has more than one input
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def tied(iterm, ties, level=None):
    source = driver(iterm.getNet())
    if not isinstance(source, odb.dbITerm) or source.getInst().getName() not in ties:
        return False
    return level is None or source.getInst().getMaster().getName() == level


def clusters_of(block):
    clusters = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare"):
            continue
        match = NAME.fullmatch(inst.getName())
        if not expect(match is not None and match[2] in KINDS, f"spare cell {inst.getName()} does not parse", "names"):
            continue
        clusters.setdefault(match[1], []).append(inst)
    return clusters


def row_orients(block):
    rows = {}
    for row in block.getRows():
        rows[row.getBBox().yMin()] = (row.getOrient(), row.getBBox().xMin(), row.getSite().getWidth())
    return rows


def in_use(inst, cluster, ties):
    # a spare that a respin connected: a tie with a load outside its cluster,
    # a flop with its data or reset off the ties, a gate with a load or an input off them
    master = inst.getMaster().getName()
    if master in TIES:
        net = inst.findITerm(TIES[master]).getNet()
        return net is not None and any(iterm.isInputSignal() and not iterm.getInst().getName().startswith(cluster + "_")
                                       for iterm in net.getITerms())
    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
    if master == FLOP:
        return not tied(pins["D"], ties) or not tied(pins["RESET_B"], ties, "sg13g2_tiehi")
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and not tied(iterm, ties):
            return True
        if iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
            return True
    return False


def check_cluster(block, name, insts, rows):
    counts = {}
    for inst in insts:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    for master in sorted(set(MIX) | set(counts)):
        have, want = counts.get(master, 0), MIX.get(master, 0)
        expect(have == want, f"{name} holds {have} {master}, the mix has {want}", "mix")
    ties = {inst.getName() for inst in insts if inst.getMaster().getName() in TIES}
    stitched = 0
    free_flops = 0
    for inst in insts:
        master = inst.getMaster().getName()
        if RESPIN and in_use(inst, name, ties):
            used.setdefault(name, []).append(inst)
        elif master == FLOP:
            free_flops += 1
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{inst.getName()} is {inst.getPlacementStatus()}, not FIRM", "placement")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                expect(iterm.getNet() is not None, f"{inst.getName()}/{iterm.getMTerm().getName()} has no supply", "supply")
        x, y = inst.getLocation()
        row = rows.get(y)
        if expect(row is not None, f"{inst.getName()} is not on a row", "rows"):
            expect(inst.getOrient() == row[0], f"{inst.getName()} is {inst.getOrient()} on a {row[0]} row", "rows")
            expect((x - row[1]) % row[2] == 0, f"{inst.getName()} is off the site grid", "rows")
        if master == FLOP:
            if TREE:
                expect(inst.isDoNotTouch(), f"{inst.getName()} is not dont_touch after the clock tree", "dont-touch")
            else:
                expect(not inst.isDoNotTouch(), f"{inst.getName()} is dont_touch, which stops the clock tree builder", "dont-touch")
            pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
            expect(on_ungated_clock(pins["CLK"].getNet()), f"{inst.getName()} is not clocked from the ungated clk", "clock")
            if inst not in used.get(name, []):
                expect(tied(pins["RESET_B"], ties, "sg13g2_tiehi"), f"{inst.getName()} RESET_B is not tied high in its cluster", "ties")
                expect(tied(pins["D"], ties), f"{inst.getName()} D is not tied in its cluster", "ties")
            scan_tied = tied(pins["SCE"], ties, "sg13g2_tielo") and tied(pins["SCD"], ties)
            chained = driver(pins["SCE"].getNet()) is not None and driver(pins["SCD"].getNet()) is not None and not tied(pins["SCE"], ties)
            expect(scan_tied or chained, f"{inst.getName()} has its scan pins neither tied nor in a chain", "scan")
            stitched += chained
        else:
            expect(inst.isDoNotTouch(), f"{inst.getName()} is not dont_touch", "dont-touch")
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and inst not in used.get(name, []):
                    expect(tied(iterm, ties), f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied in its cluster", "ties")
    if RESPIN:
        expect(free_flops == MIX[FLOP], f"{name} keeps {free_flops} unused flops of {MIX[FLOP]} after the respin", "flops")
    return stitched


def check_area(block, clusters):
    # spares that a respin used count as logic
    spare = sum(area(block, inst.getMaster()) for insts in clusters.values() for inst in insts)
    other = sum(area(block, inst.getMaster()) for insts in used.values() for inst in insts)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED) or inst.getName().startswith("spare"):
            continue
        other += area(block, master)
    share = spare / other if other else 0.0
    expect(share >= SHARE, f"spare area is {100 * share:.2f}% of the other standard cells, below {100 * SHARE:.0f}%", "area")
    return spare, other, share


def reaching_edge(bounds, core):
    # a macro within 1 um of the core edge is taken to reach it, since no row fits between
    x1, y1, x2, y2 = bounds
    return (core[0] if x1 - core[0] < 1.0 else x1, core[1] if y1 - core[1] < 1.0 else y1,
            core[2] if core[2] - x2 < 1.0 else x2, core[3] if core[3] - y2 < 1.0 else y2)


def free_rows(block):
    # row segments that a cluster could use: rows with the hard blockages cut out
    blockages = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    segments = []
    for row in block.getRows():
        x1, y1, x2, y2 = box(block, row.getBBox())
        cuts = sorted((b[0], b[2]) for b in blockages if b[1] < y2 and b[3] > y1 and b[0] < x2 and b[2] > x1)
        for left, right in cuts:
            if left > x1:
                segments.append((x1, y1, min(left, x2), y2))
            x1 = max(x1, right)
        if x1 < x2:
            segments.append((x1, y1, x2, y2))
    return segments


def gap(bound, x, y):
    return math.hypot(max(bound[0] - x, 0.0, x - bound[2]), max(bound[1] - y, 0.0, y - bound[3]))


def coverage(block, clusters):
    core = box(block, block.getCoreArea())
    rows = free_rows(block)
    macros = [(inst.getName(), inst.getMaster().getName(), reaching_edge(box(block, inst.getBBox()), core))
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    bounds = []
    for insts in clusters.values():
        shapes = [box(block, inst.getBBox()) for inst in insts]
        bounds.append((min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes)))

    columns = int(math.ceil((core[2] - core[0]) / BUCKET))
    lines = int(math.ceil((core[3] - core[1]) / BUCKET))
    buckets = [[[] for _ in range(lines)] for _ in range(columns)]
    for bound in bounds:
        for i in range(max(0, int((bound[0] - core[0]) // BUCKET)), min(columns, int((bound[2] - core[0]) // BUCKET) + 1)):
            for j in range(max(0, int((bound[1] - core[1]) // BUCKET)), min(lines, int((bound[3] - core[1]) // BUCKET) + 1)):
                buckets[i][j].append(bound)

    def nearest(x, y):
        i = min(columns - 1, int((x - core[0]) // BUCKET))
        j = min(lines - 1, int((y - core[1]) // BUCKET))
        best = math.inf
        for ring in range(max(columns, lines)):
            for a in range(i - ring, i + ring + 1):
                if a < 0 or a >= columns:
                    continue
                for b in range(j - ring, j + ring + 1):
                    if b < 0 or b >= lines or (abs(a - i) != ring and abs(b - j) != ring):
                        continue
                    for bound in buckets[a][b]:
                        best = min(best, gap(bound, x, y))
            if best <= ring * BUCKET:
                break
        return best

    # a grid of about STEP um that includes the core's edges
    steps_x = int(math.ceil((core[2] - core[0]) / STEP))
    steps_y = int(math.ceil((core[3] - core[1]) / STEP))
    worst_outside = (0.0, None)
    misses = []
    listed = {item: {} for item in LISTED_WORST}
    inside_worst = {}
    near_rows = {}
    points = 0
    for i in range(steps_x + 1):
        x = core[0] + i * (core[2] - core[0]) / steps_x
        for j in range(steps_y + 1):
            y = core[1] + j * (core[3] - core[1]) / steps_y
            points += 1
            distance = nearest(x, y)
            macro = next((m for m in macros if m[2][0] <= x <= m[2][2] and m[2][1] <= y <= m[2][3]), None)
            if macro is None:
                if distance > worst_outside[0]:
                    worst_outside = (distance, (x, y))
                if distance > REACH:
                    misses.append((distance, x, y, "outside macros", None))
                continue
            inside_worst[macro[0]] = max(inside_worst.get(macro[0], 0.0), distance)
            if distance <= REACH:
                continue
            # inside a two-port macro, a point that no row can bring within reach is in the centre band,
            # any other is beside it; each is listed only up to its item's figure
            if macro[1] == TWO_PORT:
                if macro[0] not in near_rows:
                    reach = macro[2]
                    near_rows[macro[0]] = [row for row in rows if gap(row, (reach[0] + reach[2]) / 2, (reach[1] + reach[3]) / 2)
                                           <= REACH + math.hypot(reach[2] - reach[0], reach[3] - reach[1]) / 2]
                row_distance = min((gap(row, x, y) for row in near_rows[macro[0]]), default=math.inf)
                item = "two-port-centre" if row_distance > REACH else "two-port-side"
                if round(distance, 1) <= LISTED_WORST[item]:
                    listed[item].setdefault(macro[0], []).append((distance, x, y, row_distance))
                else:
                    misses.append((distance, x, y, f"inside {macro[0]}", row_distance))
            else:
                misses.append((distance, x, y, f"inside {macro[0]}", None))
    return points, worst_outside, misses, listed, inside_worst, macros


def main():
    global TREE, RESPIN
    arguments = [argument for argument in sys.argv[1:] if argument not in ("--tree", "--respin")]
    TREE = "--tree" in sys.argv[1:]
    RESPIN = "--respin" in sys.argv[1:]
    path = Path(arguments[0] if arguments else "build/iqc_engine/place.odb")
    if not path.is_file():
        print(f"FAIL read: {path} does not exist")
        print("SPARES FAIL: the database could not be read")
        sys.stdout.flush()
        os._exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL read: {path} holds no block")
        print("SPARES FAIL: the database could not be read")
        sys.stdout.flush()
        os._exit(1)

    clusters = clusters_of(block)
    expect(clusters, "no spare clusters", "clusters")
    expect(any(name.startswith("spare_fit_") for name in clusters), "no cluster beside the fit unit's update path", "clusters")
    expect(sum(name.startswith("spare_status_") for name in clusters) >= 2, "fewer than two clusters beside the status register", "clusters")
    rows = row_orients(block)
    stitched = sum(check_cluster(block, name, insts, rows) for name, insts in sorted(clusters.items()))
    if RESPIN:
        for name, insts in sorted(used.items()):
            kinds = ", ".join(NAME.fullmatch(inst.getName())[2] + "_" + NAME.fullmatch(inst.getName())[3] for inst in insts)
            print(f"used: {name}, {len(insts)} cells: {kinds}")
        print(f"used: {sum(len(insts) for insts in used.values())} spare cells in {len(used)} clusters by the respin")
        clusters = {name: [inst for inst in insts if inst not in used.get(name, [])] for name, insts in clusters.items()}
        clusters = {name: insts for name, insts in clusters.items() if insts}
    spare, other, share = check_area(block, clusters)
    points, worst_outside, misses, listed, inside_worst, macros = coverage(block, clusters)

    print(f"spares: {len(clusters)} clusters, {spare:.0f} um2, {100 * share:.2f}% of the {other:.0f} um2 of non-spare standard cells "
          f"({100 * spare / (spare + other):.2f}% of all standard cells), {stitched} flops in scan chains")
    where = worst_outside[1]
    print(f"coverage: {points} core points on a {STEP:.0f} um grid, worst outside macros {worst_outside[0]:.1f} um"
          + (f" at ({where[0]:.1f}, {where[1]:.1f})" if where else ""))
    for name, _, bounds in sorted(macros):
        if name in inside_worst and not any(name in by_macro for by_macro in listed.values()):
            print(f"  inside {name}: worst {inside_worst[name]:.1f} um")
    for item, by_macro in listed.items():
        for name, points_missed in sorted(by_macro.items()):
            ys = [point[2] for point in points_missed]
            xs = [point[1] for point in points_missed]
            row_distances = [point[3] for point in points_missed]
            expect(False, f"{len(points_missed)} points inside {name} more than {REACH:.0f} um from a cluster, y {min(ys):.1f} "
                   f"to {max(ys):.1f} um, x {min(xs):.1f} to {max(xs):.1f} um, worst {max(points_missed)[0]:.1f} um "
                   f"(listed up to {LISTED_WORST[item]:.1f}), {min(row_distances):.1f} to {max(row_distances):.1f} um from a row",
                   item)
    if misses:
        groups = {}
        for distance, x, y, place, row_distance in misses:
            group = groups.setdefault(place, [0, 0.0, None, []])
            group[0] += 1
            if distance > group[1]:
                group[1:3] = distance, (x, y)
            if row_distance is not None:
                group[3].append(row_distance)
        for place, (count, distance, (x, y), row_distances) in sorted(groups.items()):
            rows_note = f", {min(row_distances):.1f} to {max(row_distances):.1f} um from a row" if row_distances else ""
            expect(False, f"{count} points {place} more than {REACH:.0f} um from a cluster, worst {distance:.1f} um at "
                   f"({x:.1f}, {y:.1f}){rows_note}", "coverage")
    for item, failure in failures:
        print(f"FAIL {item}: {failure}")
    print(f"{'SPARES FAIL' if failures else 'SPARES PASS'}: {len(failures)} failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
