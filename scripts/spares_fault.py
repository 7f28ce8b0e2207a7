#!/usr/bin/env python3
"""Remove the spare clusters near the pin edge of one two-port macro and require check_spares.py to fail there."""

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


def fail(text):
    print(f"SPARES FAULT FAIL: {text}")
    sys.stdout.flush()
    sys.exit(1)


def remove_clusters(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(source))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # a point on the centre line, INSET um inside the pin edge of the first two-port macro
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TWO_PORT), key=lambda inst: inst.getName())
    if not macros:
        fail("no two-port macro")
    macro = macros[0]
    bounds = macro.getBBox()
    x = (bounds.xMin() + bounds.xMax()) / 2 / dbu
    y = bounds.yMax() / dbu - INSET if macro.getOrient() == "MX" else bounds.yMin() / dbu + INSET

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
    print(f"spares fault: removed {', '.join(sorted(removed))} within {RADIUS:.0f} um of ({x:.1f}, {y:.1f}) inside {macro.getName()}")
    return macro.getName()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_fault.py PLACED.odb WORK_DIR")
    work = Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    target = work / "spares_fault.odb"
    macro = remove_clusters(Path(sys.argv[1]), target)

    # the points near the pin edge must fail as coverage, beyond the band's listed figure
    result = subprocess.run(["python3", str(Path(__file__).parent / "check_spares.py"), str(target)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "check_spares.log").write_text(result.stdout)
    band = re.search(r"\(listed up to ([0-9.]+)\)", result.stdout)
    if result.returncode == 0 or band is None:
        fail(f"check_spares.py exited {result.returncode} and printed no two-port band; see {work / 'check_spares.log'}")
    inside = [line for line in result.stdout.splitlines() if line.startswith("FAIL coverage: ") and f"inside {macro}" in line]
    worst = [float(match[1]) for line in inside if (match := re.search(r"worst ([0-9.]+) um", line))]
    if not worst or max(worst) <= float(band[1]):
        fail(f"no coverage failure inside {macro} beyond {band[1]} um")
    print(inside[0])
    print(f"SPARES FAULT PASS: the check fails inside {macro} at {max(worst):.1f} um, beyond the band's {band[1]} um")


main()
