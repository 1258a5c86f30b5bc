#!/usr/bin/env python3
"""Compares synthesized netlists by unit and by cell type, in um2 of the cells' LEF outlines.

Usage: synth_area.py LEF_DIR NETLIST [NETLIST ...]

A cell whose name the synthesis made up joins the unit of the registers and macros that its output
reaches, by the majority of its loads, so each unit holds its registers and their fan-in logic. A
cell type is the cell's footprint without its threshold-voltage suffix. Macros are left out.
"""

import collections
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def cell_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        raise SystemExit(f"synth_area: no cell outlines in {lef_dir}")
    return areas


def read_netlist(path, areas):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in areas:
            raise SystemExit(f"synth_area: {path}: cell {master} of {name} has no outline")
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        outputs = [net.strip() for pin, net in pins.items() if pin in OUTPUT_PINS]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net.strip()].append(name)
        cells[name] = (master, outputs)
    if not cells:
        raise SystemExit(f"synth_area: {path}: no cells")

    units = {}

    def unit_of(name):
        if name in units:
            return units[name]
        if not name.startswith("_"):
            units[name] = name.split(".")[0] if "." in name else "(top)"
            return units[name]
        units[name] = None
        votes = collections.Counter()
        for net in cells[name][1]:
            for load in loads.get(net, []):
                unit = unit_of(load)
                if unit:
                    votes[unit] += 1
        units[name] = votes.most_common(1)[0][0] if votes else "(output ports)"
        return units[name]

    sys.setrecursionlimit(200000)
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_type = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _) in cells.items():
        if master.startswith("fake"):
            continue
        area = areas[master]
        for table, key in ((by_unit, unit_of(name)), (by_type, re.sub(r"_ASAP7_75t_\w+$", "", master))):
            table[key][0] += 1
            table[key][1] += area
    return by_unit, by_type


def print_table(title, tables, names, minimum):
    keys = set()
    for table in tables:
        keys |= set(table)
    last = tables[-1]
    first = tables[0]
    change = {key: last[key][1] - first[key][1] if key in last and key in first
              else (last[key][1] if key in last else -first[key][1]) for key in keys}
    print(f"{title:22s}" + "".join(f" {name:>17s}" for name in names) + f" {'change um2':>11s}")
    for key in sorted(keys, key=lambda key: change[key]):
        if abs(change[key]) < minimum:
            continue
        row = "".join(f" {table[key][0] if key in table else 0:7d} {table[key][1] if key in table else 0.0:9.1f}"
                      for table in tables)
        print(f"{key:22s}{row} {change[key]:11.1f}")
    total = "".join(f" {sum(v[0] for v in t.values()):7d} {sum(v[1] for v in t.values()):9.1f}" for t in tables)
    print(f"{'total':22s}{total} {sum(v[1] for v in last.values()) - sum(v[1] for v in first.values()):11.1f}")
    print()


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    areas = cell_areas(sys.argv[1])
    netlists = sys.argv[2:]
    results = [read_netlist(path, areas) for path in netlists]
    names = []
    for path in netlists:
        folder = os.path.dirname(os.path.abspath(path))
        if os.path.basename(folder) == "layout":
            folder = os.path.dirname(folder)
        names.append(os.path.basename(folder))
    print("cells and um2 of each netlist; change from the first to the last")
    print_table("unit", [r[0] for r in results], names, 0.5)
    print_table("cell type", [r[1] for r in results], names, 1.0)


if __name__ == "__main__":
    main()
