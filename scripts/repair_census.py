import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Name prefixes of inserted cells and the repair that gives each
REASONS = [
    ("load_slew", "slew and capacitance"),
    ("max_length", "wire length"),
    ("wire", "wire length"),
    ("rebuffer", "setup rebuffering"),
    ("split", "setup load splitting"),
    ("hold", "hold"),
    ("eco_hold", "hold"),
    ("eco_slew", "slew and capacitance"),
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("remap", "restructured logic"),
    ("gate_clone", "restructured logic"),
    ("clone", "restructured logic"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("grant_", "grant chains"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Unusable(Exception):
    pass


def reason_of(name):
    for prefix, reason in REASONS:
        if name.startswith(prefix):
            return reason
    raise Unusable(f"no repair named by the prefix of {name}")


def read_tsv(path, columns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: unreadable: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise Unusable(f"{path}:{number}: unparsed line: {line[:100]}")
        rows.append(fields)
    return rows


def read_wires(path):
    wires = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: unreadable: {error}")
    if not lines or not lines[0].startswith("tool net total_wl"):
        raise Unusable(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 15 or fields[0] != "drt:":
            raise Unusable(f"{path}:{number}: unparsed line: {line[:100]}")
        wires[fields[1].replace("\\", "")] = [float(value) for value in fields[5:12]]
    return wires


def group_of(cell_class, units, root):
    if cell_class == "hold buffers":
        return "hold buffers"
    if cell_class == "clock tree" or cell_class == "grant chains":
        return cell_class
    if "fill bus" in cell_class or units == ["fill bus"]:
        return "fill bus"
    if "issue outputs" in units:
        return "issue outputs"
    if root.startswith("disp_"):
        return "disp_ inputs"
    if "dispatch register and steering" in units:
        return "allocation buses and dispatch"
    if "wakeup and cancel fan-out" in units:
        return "wakeup and cancel fan-out"
    if "scan" in units:
        return "scan"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Inserted cells of a layout by group, repair, stage, size and wire.")
    parser.add_argument("census", help="folder with cells.tsv, wires.txt and STAGE.names")
    parser.add_argument("classes", help="class table of the same layout")
    parser.add_argument("--stages", nargs="+", required=True, help="stage names in flow order")
    args = parser.parse_args()
    folder = Path(args.census)

    cells = read_tsv(folder / "cells.tsv", 8)[1:]
    classes = {name: (cell_class, units.split(";")) for name, cell_class, units in read_tsv(args.classes, 3)}
    wires = read_wires(folder / "wires.txt")
    stage_names = []
    for stage in args.stages:
        try:
            stage_names.append((stage, set(Path(folder / f"{stage}.names").read_text().split())))
        except OSError as error:
            raise Unusable(f"{stage}.names: unreadable: {error}")

    driver_of = {row[5]: row for row in cells}
    by_name = {row[0]: row for row in cells}

    def root(row):
        seen = 0
        net = row[4]
        while net in driver_of and seen < 300:
            net = driver_of[net][4]
            seen += 1
        return net

    groups = defaultdict(list)
    for row in cells:
        name = row[0]
        if name not in classes:
            raise Unusable(f"{name}: not in the class table")
        cell_class, units = classes[name]
        born = next((stage for stage, names in stage_names if name in names), "ECO")
        groups[group_of(cell_class, units, root(row))].append((row, reason_of(name), born))

    print(f"{'group':34} {'cells':>6}  repairs (cells)")
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        reasons = Counter(reason for _, reason, _ in members)
        print(f"{group:34} {len(members):6}  " + ", ".join(f"{reason} {count}" for reason, count in reasons.most_common()))

    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"\n## {group}: {len(members)} cells")
        born = Counter(stage for _, _, stage in members)
        for stage, _ in stage_names + [("ECO", None)]:
            if born[stage]:
                kinds = Counter(reason for _, reason, first in members if first == stage)
                print(f"first held at {stage}: {born[stage]} (" + ", ".join(f"{reason} {count}" for reason, count in kinds.most_common()) + ")")
        sizes = Counter(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", row[1]) for row, _, _ in members)
        flavours = Counter(re.search(r"_ASAP7_75t_(R|L|SL)$", row[1]).group(1) for row, _, _ in members)
        print("cells: " + ", ".join(f"{cell} {count}" for cell, count in sizes.most_common(8)))
        print("threshold: " + ", ".join(f"{vt}VT {count}" for vt, count in flavours.most_common()))
        lengths = [wires[row[5]] for row, _, _ in members if row[5] in wires]
        if lengths:
            total = [sum(values) for values in zip(*lengths)]
            whole = sum(total)
            print(f"driven nets: {len(lengths)}, routed {whole:.0f} um, median {statistics.median(sum(l) for l in lengths):.1f} um a net; "
                  + ", ".join(f"{layer} {100 * value / whole:.0f}%" for layer, value in zip(LAYERS, total) if value > 0.005 * whole))
        reach = [float(row[7]) for row, _, _ in members]
        loads = [int(row[6]) for row, _, _ in members]
        print(f"farthest load: median {statistics.median(reach):.1f} um, 90th {sorted(reach)[int(0.9 * len(reach))]:.1f} um; "
              f"loads a cell: median {statistics.median(loads)}, one load {sum(1 for load in loads if load == 1)}")
        chained = sum(1 for row, _, _ in members if row[4] in driver_of)
        print(f"driven by another inserted cell: {chained}")
        roots = Counter(root(row) for row, _, _ in members)
        print(f"trees: {len(roots)}, cells a tree: mean {len(members) / len(roots):.1f}, most {roots.most_common(1)[0][1]} ({roots.most_common(1)[0][0]})")


if __name__ == "__main__":
    try:
        main()
    except Unusable as error:
        print(f"FAIL repair census: {error}")
        sys.exit(1)
