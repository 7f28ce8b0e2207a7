"""Cells, area and power of a signed-off design by group, from sign-off's instance powers.

Reads the power/instances.tsv that sign-off writes (instance, cell and power of every instance) and the kit's
standard-cell LEF for cell sizes. Each instance falls in exactly one group by its name and cell; an instance
name that no rule knows stops the script, so that no cell is silently counted in the wrong group. Filler cells are
counted apart and left out of the area, as sign-off's cell area leaves them out; SRAMs have power but no
standard-cell area.

    cell_groups.py INSTANCES_TSV LEF [--rst]
"""
import argparse
import csv
import re
import sys

# (group, rule on the instance name, rule on the cell name); the first match wins
RULES = [
    ("fill", None, r"^sg13g2_(fill|decap)_"),
    ("SRAM macros", None, r"^RM_IHPSG13_"),
    ("antenna diodes", None, r"^sg13g2_antennan?p$"),
    ("hold cells", r"^hold\d", None),
    ("spares", r"^spare_", None),
    ("clock tree: leaf buffers", r"^(clkbuf_leaf_|branch_leaf_|gate_leaf_|clkload)", None),
    ("clock tree: gates, trunk, branches and delays",
     r"^(clkbuf_|clock_port_buffer|clock_trunk_buffer|clock_gate_delay|sram_clock_buffer|reg_clk_delay|"
     r"port_skew_buffer)", None),
    ("clock tree: gates, trunk, branches and delays", None, r"^sg13g2_slgcp_1$"),
    ("repair and port buffers",
     r"^(place|fanout|wire|rebuffer|input|output|load_slew|max_cap|max_slew|split|scan_repeater|gain|buffer)\d*",
     None),
    ("registers", r"^(_\d+_|.*\.|scan_lockup)", r"^sg13g2_(s?df|dll|dlh|sdl)"),
    ("combinational logic and ties", r"^(_\d+_|.*\.|scan_lockup_tie)", None),
]
ORDER = ["registers", "combinational logic and ties", "SRAM macros", "clock tree: leaf buffers",
         "clock tree: gates, trunk, branches and delays", "repair and port buffers", "spares", "hold cells",
         "antenna diodes"]


def cell_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        sys.exit(f"cell_groups.py: no MACRO SIZE in {lef}")
    return sizes


def group_of(instance, cell):
    for group, name_rule, cell_rule in RULES:
        if name_rule and not re.match(name_rule, instance):
            continue
        if cell_rule and not re.match(cell_rule, cell):
            continue
        return group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("lef")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    arguments = parser.parse_args()
    sizes = cell_sizes(arguments.lef)
    figures = {group: [0, 0.0, 0.0] for group in ORDER + ["fill"]}
    unknown = {}
    rows = 0
    with open(arguments.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"cell_groups.py: {arguments.instances} has no column {field}")
        for row in reader:
            rows += 1
            instance, cell = row["instance"], row["cell"]
            group = group_of(instance, cell)
            if group is None:
                unknown.setdefault(re.sub(r"\d+$", "", instance), cell)
                continue
            if group not in ("SRAM macros",) and cell not in sizes:
                sys.exit(f"cell_groups.py: no size for {cell} ({instance}) in {arguments.lef}")
            figures[group][0] += 1
            figures[group][1] += sizes.get(cell, 0.0) if group != "SRAM macros" else 0.0
            figures[group][2] += float(row["total_w"]) * 1e3
    if rows == 0:
        sys.exit(f"cell_groups.py: {arguments.instances} has no instance")
    if unknown:
        for name, cell in sorted(unknown.items())[:20]:
            print(f"cell_groups.py: no group for {name}* ({cell})", file=sys.stderr)
        sys.exit(f"cell_groups.py: {len(unknown)} instance names in no group")
    cells = sum(figures[group][0] for group in ORDER if group != "SRAM macros")
    area = sum(figures[group][1] for group in ORDER)
    power = sum(figures[group][2] for group in ORDER + ["fill"])
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n\n   * - group\n     - cells\n     - area (um²)\n     - power (mW)")
        for group in ORDER:
            count, cell_area, watts = figures[group]
            print(f"   * - {group}\n     - {count:,}\n     - {cell_area:,.0f}\n     - {watts:.2f}")
        print(f"   * - standard cells without fill\n     - {cells:,}\n     - {area:,.0f}\n     - {power:.2f} in all")
    else:
        print(f"{'group':48s} {'cells':>7s} {'area um2':>10s} {'power mW':>9s}")
        for group in ORDER + ["fill"]:
            count, cell_area, watts = figures[group]
            print(f"{group:48s} {count:7d} {cell_area:10.0f} {watts:9.3f}")
        print(f"{'standard cells without fill':48s} {cells:7d} {area:10.0f} {power:9.3f} (power of all instances)")


if __name__ == "__main__":
    main()
