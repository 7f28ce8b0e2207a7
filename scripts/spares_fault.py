#!/usr/bin/env python3
"""Remove spare clusters at the pin edge of one two-port macro, then in the open core, and require the spare check,
run through listed.py with signoff/pending as CI runs it, to fail on coverage each time."""

import math
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit(subprocess.run(["openroad", "-python", "-exit", __file__, *sys.argv[1:]]).returncode)

TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
INSET = 20.0
RADIUS = 140.0
REACH = 100.0
KEY = "spares-check"
SCRIPTS = Path(__file__).resolve().parent


def fail(text):
    print(f"SPARES FAULT FAIL: {text}")
    sys.stdout.flush()
    sys.exit(1)


def pin_edge(block, dbu):
    # a point on the centre line, INSET um inside the pin edge of the first two-port macro
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TWO_PORT), key=lambda inst: inst.getName())
    if not macros:
        fail("no two-port macro")
    macro = macros[0]
    bounds = macro.getBBox()
    x = (bounds.xMin() + bounds.xMax()) / 2 / dbu
    y = bounds.yMax() / dbu - INSET if macro.getOrient() == "MX" else bounds.yMin() / dbu + INSET
    return x, y, f"inside {macro.getName()}"


def open_core(block, dbu):
    # the centre of the spare cluster that lies farthest from every macro
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    centres = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare"):
            box = inst.getBBox()
            centres.setdefault(inst.getName().rsplit("_", 2)[0], []).append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not centres or not macros:
        fail("no spare cluster or no macro")

    def clearance(point):
        return min(math.hypot(max(m.xMin() / dbu - point[0], 0.0, point[0] - m.xMax() / dbu),
                              max(m.yMin() / dbu - point[1], 0.0, point[1] - m.yMax() / dbu)) for m in macros)

    points = [(sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells)) for cells in centres.values()]
    x, y = max(points, key=clearance)
    return x, y, "outside macros"


def remove_clusters(source, target, where):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(source))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x, y, place = where(block, dbu)

    removed = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getName().startswith("spare") and math.hypot((box.xMin() + box.xMax()) / 2 / dbu - x, (box.yMin() + box.yMax()) / 2 / dbu - y) < RADIUS:
            removed.add(inst.getName().rsplit("_", 2)[0])
    if not removed:
        fail(f"no cluster within {RADIUS:.0f} um of ({x:.1f}, {y:.1f})")
    for inst in list(block.getInsts()):
        if inst.getName().startswith("spare") and inst.getName().rsplit("_", 2)[0] in removed:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
    odb.write_db(db, str(target))
    print(f"spares fault: removed {', '.join(sorted(removed))} within {RADIUS:.0f} um of ({x:.1f}, {y:.1f}), {place}")
    return place


def judge(target, place, work, beyond=None):
    # the check as CI runs it: through listed.py with the project's signoff/pending
    result = subprocess.run(["python3", str(SCRIPTS / "listed.py"), KEY, "--", "python3", str(SCRIPTS / "check_spares.py"), str(target)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / f"{target.stem}.log"
    log.write_text(result.stdout)
    if result.returncode == 0:
        fail(f"listed.py accepted the check with the clusters {place} removed; see {log}")
    if not re.search(rf"^{KEY}: \d+ failures of item coverage are not listed under {KEY}/coverage$", result.stdout, re.M):
        fail(f"listed.py failed, but not on an unlisted coverage failure; see {log}")
    # beyond every figure that the check lists, or beyond the specification's reach
    figures = [float(figure) for figure in re.findall(r"\(listed up to ([0-9.]+)\)", result.stdout)]
    if beyond is None and not figures:
        fail(f"the check printed no listed figure; see {log}")
    limit = max(figures) if beyond is None else beyond
    inside = [line for line in result.stdout.splitlines() if line.startswith("FAIL coverage: ") and f" {place} " in line]
    worst = [float(match[1]) for line in inside if (match := re.search(r"worst ([0-9.]+) um", line))]
    if not worst or max(worst) <= limit:
        fail(f"no coverage failure {place} beyond {limit:.1f} um; see {log}")
    print(inside[0])
    print(f"{KEY}: FAIL, coverage {place} is not listed")
    return max(worst)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_fault.py PLACED.odb WORK_DIR")
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    source = Path(sys.argv[1])

    # the pin edge of a two-port macro: beyond both listed figures inside it
    edge = work / "spares_fault_edge.odb"
    place = remove_clusters(source, edge, pin_edge)
    edge_worst = judge(edge, place, work)
    # the open core, farthest from the macros: beyond the specification's reach
    core = work / "spares_fault_core.odb"
    where = remove_clusters(source, core, open_core)
    core_worst = judge(core, where, work, REACH)
    print(f"SPARES FAULT PASS: through listed.py and signoff/pending the check fails {place} at {edge_worst:.1f} um "
          f"and {where} at {core_worst:.1f} um")


main()
