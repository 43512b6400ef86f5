import argparse
import json
import re
import sys
from pathlib import Path

WORKLOADS = ("workload", "idle", "partial")
TILES = 8
LOADED_IN_PARTIAL = 2  # u_tile0 and u_tile4
LIMITS_PCT = {"idle": 15.0, "partial": 40.0}
GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw", "pad_power_mw")
DROP = re.compile(r"^([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.eE+-]+) mV\b")
RUN = re.compile(r" on the run (\S+), mode ")


class Unusable(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"no report {path}")
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: unreadable: {error}")


def check_items(report, check, where):
    # A row of the pending list that no longer fails is the list's own
    # matter, not a fault of the measurement.
    if check not in report.get("checks", {}):
        raise Unusable(f"{where}: no {check} check in the report")
    items = report["checks"][check].get("items", [])
    if not items:
        raise Unusable(f"{where}: {check} has no items")
    for item in items:
        if item["name"].startswith("pending/"):
            continue
        if item["status"] == "error":
            raise Unusable(f"{where}: {check} {item['name']} could not run: {item['text']}")
    return items


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unusable(f"{where}: no figure {name}")
    return float(value)


def power_report(path, workload, where):
    report = read_report(path)
    items = check_items(report, "power", where)
    for item in items:
        if item["name"] == "annotated" or item["name"].startswith("period/"):
            if item["status"] != "pass":
                raise Unusable(f"{where}: power {item['name']} is not met, so the figure is not valid: {item['text']}")
    total = [item for item in items if item["name"] == "total"]
    found = RUN.search(total[0]["text"]) if total else None
    if not found:
        raise Unusable(f"{where}: power names no run")
    if found.group(1) != f"test={workload}":
        raise Unusable(f"{where}: power was measured on the run {found.group(1)}, not test={workload}")
    return report


def report_layouts(report, where):
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        raise Unusable(f"{where}: the report names no layout")
    return layouts


class Run:
    def __init__(self, level, workload, path):
        where = f"{level} {workload}"
        report = power_report(path, workload, where)
        self.power = figure(report, "power_mw", where)
        self.macro = figure(report, "macro_power_mw", where)
        groups = sum(figure(report, name, where) for name in GROUPS)
        if abs(groups - self.power) > 0.01 * self.power:
            raise Unusable(f"{where}: the power groups add up to {groups:.4f} mW, not power_mw {self.power:.4f}")
        self.drops = {}
        for item in check_items(report, "ir", where):
            if not item["name"].startswith("drop/"):
                continue
            drop = DROP.match(item["text"])
            if not drop:
                raise Unusable(f"{where}: unparsed ir item {item['name']}: {item['text']}")
            self.drops[item["name"][5:]] = (float(drop.group(1)), float(drop.group(2)), float(drop.group(3)))
        if not self.drops:
            raise Unusable(f"{where}: ir gives no drop for any net")
        self.layout = report_layouts(report, where)


def read_level(level, prefix):
    runs = {workload: Run(level, workload, f"{prefix}-{workload}/report.json") for workload in WORKLOADS}
    layouts = {json.dumps(run.layout, sort_keys=True) for run in runs.values()}
    if len(layouts) != 1:
        raise Unusable(f"{level}: the three runs are not on one layout")
    return runs


def print_drops(level, runs, note=""):
    print(f"\nStatic drop of {level}, per supply net (the limit binds at full load; the other workloads are shown against it)")
    if note:
        print(f"  {note}")
    print(f"  {'workload':<10}{'net':<6}{'drop %':>9}{'mV':>8}{'limit %':>9}")
    for workload in WORKLOADS:
        for net, (percent, limit, millivolts) in sorted(runs[workload].drops.items()):
            flag = "  over the limit" if percent > limit else ""
            print(f"  {workload:<10}{net:<6}{percent:>9.4f}{millivolts:>8.3f}{limit:>9.2f}{flag}")


def main():
    parser = argparse.ArgumentParser(description="Power ratios and static drop of the three workloads.")
    parser.add_argument("--tile-runs", help="prefix of the tile's runs, PREFIX-WORKLOAD/report.json")
    parser.add_argument("--top-runs", help="prefix of the top's runs; without it only the tile is reported")
    parser.add_argument("--figure", nargs=2, metavar=("NAME", "REPORT"), help="print one figure of a run and stop")
    args = parser.parse_args()

    try:
        if args.figure:
            name, path = args.figure
            report = read_report(path)
            check_items(report, "power", path)
            print(f"{figure(report, name, path):.6g}")
            return 0
        if not args.tile_runs:
            parser.error("--tile-runs is needed")
        tile = read_level("rs_tile", args.tile_runs)
        top = read_level("duckweed_rs", args.top_runs) if args.top_runs else None
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    # TILE
    for level, runs in (("rs_tile", tile), ("duckweed_rs", top)):
        if runs:
            for name, digest in runs["workload"].layout.items():
                print(f"{level} runs on {name} {digest[:12]}")
    print("Power of one tile, u_tile0 in the testbench, at the typical corner")
    for workload in WORKLOADS:
        print(f"  {workload:<10}{tile[workload].power:>10.4f} mW")
    if top is None:
        print(f"  idle/workload of the tile alone {100.0 * tile['idle'].power / tile['workload'].power:.1f}%;"
              " in the partial run u_tile0 is one of the two loaded tiles")
        print_drops("rs_tile", tile)
        print("\nREPORT tile only: the block's ratios need the top's runs")
        return 0

    # WHOLE BLOCK
    # The top's own cells are its power less its macros. Each tile then
    # counts with the tile run of its own state: in the partial run tiles 0
    # and 4 are loaded, and the six others are taken at the idle run's power,
    # whose empty u_tile0 sees the same kind of wakeup and cancel traffic.
    print("\nPower of the whole block: top cells plus eight tiles")
    cells = {workload: top[workload].power - top[workload].macro for workload in WORKLOADS}
    for workload in WORKLOADS:
        counted = top[workload].macro
        expected = TILES * tile[workload].power
        if abs(counted - expected) > 0.01 * expected:
            print(f"FAIL the top's {workload} run counted its tiles at {counted:.4f} mW, not 8 x {tile[workload].power:.4f}")
            return 1
    block = {
        "workload": cells["workload"] + TILES * tile["workload"].power,
        "idle": cells["idle"] + TILES * tile["idle"].power,
        "partial": cells["partial"] + LOADED_IN_PARTIAL * tile["partial"].power
        + (TILES - LOADED_IN_PARTIAL) * tile["idle"].power,
    }
    print(f"  {'run':<10}{'top cells':>11}{'tiles':>11}{'block mW':>11}   tiles counted as")
    counted_as = {
        "workload": "8 x tile at workload",
        "idle": "8 x tile at idle",
        "partial": "2 x tile at partial + 6 x tile at idle",
    }
    for workload in WORKLOADS:
        print(f"  {workload:<10}{cells[workload]:>11.4f}{block[workload] - cells[workload]:>11.4f}"
              f"{block[workload]:>11.4f}   {counted_as[workload]}")

    failed = False
    for workload, limit in LIMITS_PCT.items():
        ratio = 100.0 * block[workload] / block["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {workload}/full load {ratio:.1f}% (at most {limit:.0f}%)")

    print_drops("rs_tile", tile)
    print_drops("duckweed_rs", top, "each top run takes all eight tiles at that run's tile power, so partial counts eight loaded tiles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
