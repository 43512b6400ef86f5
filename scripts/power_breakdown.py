import argparse
import math
import sys
from pathlib import Path

from power_ratios import Unusable, figure, power_report, report_layouts

WORKLOADS = {"workload": "full load", "idle": "idle"}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE = 0.001
# Release 1.1: the top's placed cells (no fill, decap, taps or tiles) and
# the power of its own cells, full load and idle, in mW
TARGETS = (("placed cells", 45000, "d"), ("full load", 20.0, ".3f"), ("idle", 5.0, ".3f"))
UNPLACED = ("fill and decap", "taps and row ends", "hardened tiles")


def read_classes(path):
    path = Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unusable(f"class table {path}: unreadable: {error}")
    cells = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise Unusable(f"class table {path}:{number}: unparsed line: {line[:100]}")
        name, cell_class, units = fields
        if name in cells:
            raise Unusable(f"class table {path}:{number}: {name} appears twice")
        cells[name] = (cell_class, units.split(";"))
    if not cells:
        raise Unusable(f"class table {path}: empty")
    return cells


def read_power(path, where):
    path = Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{where}: power table {path}: unreadable: {error}")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise Unusable(f"{where}: power table {path} does not begin with the columns {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(line)
            values = [1e3 * float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError(line)
        except ValueError:
            raise Unusable(f"{where}: power table {path}:{number}: unparsed line: {line[:100]}")
        if fields[0] in power:
            raise Unusable(f"{where}: power table {path}:{number}: {fields[0]} appears twice")
        power[fields[0]] = values
    return power


def read_run(prefix, workload):
    # The report has no figure for the top's own cells: power_mw holds the
    # tiles at macro_mw, and the internal, switching and leakage figures
    # hold the top's cells alone.
    where = f"duckweed_rs {workload}"
    report = power_report(f"{prefix}-{workload}/report.json", workload, where)
    power = read_power(f"{prefix}-{workload}/power/instances.tsv", where)

    expected = [figure(report, name, where) for name in PARTS]
    expected.append(figure(report, "power_mw", where) - figure(report, "macro_power_mw", where))
    names = list(PARTS) + ["power_mw less macro_power_mw"]
    for column, (name, value) in enumerate(zip(names, expected)):
        summed = sum(values[column] for values in power.values())
        if abs(summed - value) > TOLERANCE * abs(value):
            raise Unusable(f"{where}: the power table adds up to {summed:.4f} mW against {name} {value:.4f} mW")
    return power, report_layouts(report, where)


def split_power(classes, power, workload):
    unclassed = sorted(set(power) - set(classes))
    if unclassed:
        raise Unusable(f"{len(unclassed)} instances of the {workload} power table have no class and unit, such as {unclassed[0]}")
    unpowered = sorted(set(classes) - set(power))
    if unpowered:
        raise Unusable(f"{len(unpowered)} instances of the class table are not in the {workload} power table, such as {unpowered[0]}")

    by_class = {}
    by_unit = {}
    for name, values in power.items():
        cell_class, units = classes[name]
        row = by_class.setdefault(cell_class, [0.0] * 5)
        row[0] += 1
        for column, value in enumerate(values, 1):
            row[column] += value
        # A cell that serves several units is split evenly between them.
        share = 1.0 / len(units)
        for unit in units:
            row = by_unit.setdefault(unit, [0.0] * 5)
            row[0] += share
            for column, value in enumerate(values, 1):
                row[column] += share * value
    return by_class, by_unit


def print_table(title, heading, rows, order, cells_format):
    total = sum(row[4] for row in rows.values())
    width = max(len(heading), *(len(name) for name in rows)) + 2
    print(f"\n{title}")
    print(f"  {heading:<{width}}{'cells':>10}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    for name in order:
        row = rows.get(name, [0.0] * 5)
        print(f"  {name:<{width}}{row[0]:>10{cells_format}}{row[1]:>10.4f}{row[2]:>10.4f}{row[3]:>10.4f}{row[4]:>10.4f}"
              f"{100.0 * row[4] / total:>7.1f}%")
    sums = [sum(row[column] for row in rows.values()) for column in range(5)]
    print(f"  {'top cells':<{width}}{sums[0]:>10.0f}{sums[1]:>10.4f}{sums[2]:>10.4f}{sums[3]:>10.4f}{sums[4]:>10.4f}{100.0:>7.1f}%")


def main():
    parser = argparse.ArgumentParser(description="The top's own power at full load and idle by cell class and by unit.")
    parser.add_argument("--classes", required=True, help="class table of the routed top: instance, class, units")
    parser.add_argument("--top-runs", required=True, help="prefix of the top's power runs, PREFIX-WORKLOAD/report.json")
    args = parser.parse_args()

    try:
        classes = read_classes(args.classes)
        runs = {workload: read_run(args.top_runs, workload) for workload in WORKLOADS}
        if runs["workload"][1] != runs["idle"][1]:
            raise Unusable("the full-load and idle runs are not on one layout")
        tables = {workload: split_power(classes, runs[workload][0], workload) for workload in WORKLOADS}
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    for name, digest in runs["workload"][1].items():
        print(f"duckweed_rs runs on {name} {digest[:12]}")
    print("Power of the top's own cells in mW, at the typical corner with each run's activity (the tiles count as macros)")

    # Rows keep the full-load order in both runs.
    by_class, by_unit = tables["workload"]
    class_order = sorted(by_class, key=lambda name: (-by_class[name][4], name))
    unit_order = sorted(set(by_unit) | set(tables["idle"][1]), key=lambda name: (-by_unit.get(name, [0] * 5)[4], name))
    for workload, label in WORKLOADS.items():
        by_class, by_unit = tables[workload]
        print_table(f"{label.capitalize()} (test={workload}) by cell class", "class", by_class, class_order, ".0f")
        print_table(f"{label.capitalize()} (test={workload}) by unit, a cell serving several units split evenly", "unit",
                    by_unit, unit_order, ".1f")

    placed = sum(1 for cell_class, _ in classes.values() if cell_class not in UNPLACED)
    figures = [placed] + [sum(row[4] for row in tables[workload][0].values()) for workload in WORKLOADS]
    print("\nTargets of release 1.1")
    missed = 0
    for (name, most, digits), value in zip(TARGETS, figures):
        verdict = "PASS" if value <= most else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict} {name}: {value:{digits}} against at most {most:{digits}}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
