import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps are placed by row, not chosen by synthesis, so
# they would dilute the share. The flow's netlists leave them out already.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\(", re.S)


class NetlistError(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + NAME + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header, _, body = body.partition(";")
        cells = Counter()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise NetlistError(f"{path}: module {name}: unparsed statement: {statement[:80]}")
            cells[found.group(1)] += 1
        modules[name] = cells
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def count(path, top):
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}, only {', '.join(sorted(modules))}")
    return modules[top]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over a block and its hardened copies.")
    parser.add_argument("netlist", help="final netlist of the top level")
    parser.add_argument("--top", required=True, help="module of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="final netlist of a hardened block, counted once for each instance in the top")
    args = parser.parse_args()

    try:
        top_cells = count(args.netlist, args.top)
        blocks = {}
        for entry in args.block:
            module, separator, path = entry.partition("=")
            if not separator:
                raise NetlistError(f"--block {entry}: not MODULE=NETLIST")
            blocks[module] = count(path, module)
    except NetlistError as error:
        print(f"FAIL unreadable netlist: {error}")
        return 1

    # COUNT BY FLAVOUR
    totals = Counter()
    physical = Counter()
    rows = []
    problems = []

    def add(cells, copies, where):
        level = Counter()
        for cell, number in cells.items():
            if cell in blocks:
                continue
            if PHYSICAL.match(cell):
                physical[where] += number * copies
                continue
            flavour = KIT_CELL.match(cell)
            if not flavour:
                problems.append(f"{where}: cell {cell} is neither a kit cell nor a listed block")
                continue
            level[FLAVOURS[flavour.group(1)]] += number
        for flavour, number in level.items():
            totals[flavour] += number * copies
        return level

    top_level = add(top_cells, 1, args.top)
    rows.append((args.top, 1, top_level))
    for module, cells in blocks.items():
        copies = top_cells.get(module, 0)
        if copies == 0:
            problems.append(f"{args.top} has no instance of {module}")
        rows.append((module, copies, add(cells, copies, module)))

    # REPORT
    print(f"{'level':<14}{'copies':>7}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}")
    for name, copies, level in rows:
        cells = sum(level.values())
        share = 100.0 * level["SLVT"] / cells if cells else 0.0
        print(f"{name:<14}{copies:>7}{cells:>9}{level['RVT']:>9}{level['LVT']:>9}{level['SLVT']:>9}{share:>9.1f}")
    cells = sum(totals.values())
    share = 100.0 * totals["SLVT"] / cells if cells else 0.0
    print(f"{'total':<14}{'':>7}{cells:>9}{totals['RVT']:>9}{totals['LVT']:>9}{totals['SLVT']:>9}{share:>9.1f}")
    if physical:
        print("left out, physical only: " + ", ".join(f"{where} {number}" for where, number in physical.items()))

    if cells == 0:
        problems.append("no logic cell counted")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.1f}% is above {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% is within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
