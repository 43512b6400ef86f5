import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import LIMITS_PCT, LOADED_IN_PARTIAL, TILES, WORKLOADS, Unusable, figure, power_report  # noqa: E402

LEVELS = ("rs_tile", "duckweed_rs")
PARTS = ("start", "end")
REPLAYS = ("plain", "glitch")
DROP_POWER_SCALE = 1.25  # full-load power at which the static drop is judged
AGREEMENT_PCT = 10.0  # replay without delays against sign-off's figure
WINDOW_SHARE = 0.02  # replayed time of the window against the bench's
CLOCK = "core_clk"
PLAY_KEYS = ("cycles", "clock", "seconds", "total_w")
GLITCH_KEYS = ("delayed_edges", "edges")
GROUP_HEADER = ["group", "instances", "internal_w", "switching_w", "leakage_w", "total_w"]

WINDOW_NOTE = re.compile(r"^activity is counted from (\S+) to (\S+) ns\b")
CORNER = re.compile(r", corner (\S+)$")
BENCH_FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\S+)$")
VCD_TIME = re.compile(r"^#(\d+)$")
VCD_UNIT = re.compile(r"\$timescale\s+1ps\s+\$end")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise Unusable(f"{where}: unparsed number {text!r}")
    return value


def read_lines(path, where):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{where}: no file {path}")
    return path.read_text().splitlines()


def bench_window(folder, workload):
    where = f"bench {workload}"
    path = Path(folder) / f"{workload}.log"
    lines = read_lines(path, where)
    verdict = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not verdict or verdict[-1] != "BENCH PASS":
        raise Unusable(f"{where}: {path} does not end with BENCH PASS")
    window = {}
    for line in lines:
        found = BENCH_FIGURE.match(line)
        if found:
            window[found.group(1)] = number(found.group(2), where)
    if len(window) != 2:
        raise Unusable(f"{where}: {path} gives no steady window")
    return window["window_start_ns"], window["window_end_ns"]


def dump_end_ns(path, where):
    # The end of the dump is its last time stamp, in picoseconds.
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{where}: no file {path}")
    with open(path, "rb") as dump:
        head = dump.read(4096).decode(errors="replace")
        dump.seek(max(0, path.stat().st_size - 65536))
        tail = dump.read().decode(errors="replace").splitlines()
    if not VCD_UNIT.search(" ".join(head.split())):
        raise Unusable(f"{where}: {path} is not in picoseconds")
    stamps = [VCD_TIME.match(line.strip()) for line in tail]
    stamps = [stamp for stamp in stamps if stamp]
    if not stamps:
        raise Unusable(f"{where}: {path} has no time stamp at its end")
    return int(stamps[-1].group(1)) / 1000.0


def check_dumps(folder, workload, window):
    where = f"activity {workload}"
    for part, until in zip(PARTS, window):
        path = Path(folder) / f"{workload}.{part}.vcd"
        end = dump_end_ns(path, where)
        if abs(end - until) > 0.001:
            raise Unusable(f"{where}: {path} ends at {end} ns, not at the window's {part} {until} ns")


class Signoff:
    def __init__(self, prefix, level, workload, corner, window):
        where = f"{level} {workload} sign-off"
        path = f"{prefix}/{level}-{workload}/report.json"
        report = power_report(path, workload, where)
        self.power = figure(report, "power_mw", where)
        self.cells = self.power - figure(report, "macro_power_mw", where)
        total = [item for item in report["checks"]["power"]["items"] if item["name"] == "total"]
        found = CORNER.search(total[0]["text"])
        if not found or found.group(1) != corner:
            raise Unusable(f"{where}: power was not measured at the corner {corner}: {total[0]['text']}")
        notes = [WINDOW_NOTE.match(note) for note in report["checks"]["power"].get("notes", [])]
        notes = [note for note in notes if note]
        if len(notes) != 1:
            raise Unusable(f"{where}: the power check names no window")
        counted = (number(notes[0].group(1), where), number(notes[0].group(2), where))
        if any(abs(a - b) > 0.05 for a, b in zip(counted, window)):
            raise Unusable(f"{where}: activity counted from {counted[0]} to {counted[1]} ns, the bench's window is"
                           f" {window[0]} to {window[1]} ns")


class Replay:
    """One play of one part of the run, with or without gate delays."""

    def __init__(self, folder, part, replay, where):
        stem = Path(folder) / f"{part}_{replay}"
        table = f"{stem}_play.tsv"
        play = {}
        for line in read_lines(table, where):
            fields = line.split("\t")
            if len(fields) != 2 or fields[0] in play:
                raise Unusable(f"{where}: unparsed line in {table}: {line!r}")
            play[fields[0]] = fields[1]
        keys = PLAY_KEYS + (GLITCH_KEYS if replay == "glitch" else ())
        for key in keys:
            if key not in play:
                raise Unusable(f"{where}: no {key} in {table}")
        if play["clock"] != CLOCK:
            raise Unusable(f"{where}: {table} counts cycles of {play['clock']}, not {CLOCK}")
        if number(play["cycles"], f"{where}: {table}") < 2:
            raise Unusable(f"{where}: {table} plays under two cycles")
        self.seconds = number(play["seconds"], f"{where}: {table}")
        if self.seconds <= 0.0:
            raise Unusable(f"{where}: {table} plays no time")
        total = number(play["total_w"], f"{where}: {table}")
        self.edges = None
        if replay == "glitch":
            self.edges = tuple(int(number(play[key], f"{where}: {table}")) for key in GLITCH_KEYS)

        table = f"{stem}_groups.tsv"
        rows = list(csv.reader(read_lines(table, where), delimiter="\t"))
        if not rows or rows[0] != GROUP_HEADER:
            raise Unusable(f"{where}: {table} has no group header")
        self.watts = {}
        for row in rows[1:]:
            if len(row) != len(GROUP_HEADER) or row[0] in self.watts:
                raise Unusable(f"{where}: unparsed line in {table}: {row}")
            self.watts[row[0]] = number(row[5], f"{where}: {table}")
        if not self.watts:
            raise Unusable(f"{where}: {table} has no group")
        if abs(sum(self.watts.values()) - total) > 1e-3 * total + 1e-9:
            raise Unusable(f"{where}: the groups of {table} add up to {sum(self.watts.values()):.6e} W,"
                           f" not the play's total {total:.6e} W")


class Session:
    """Window power of each group: the play to the window's end less the play to its start."""

    def __init__(self, folder, level, workload, window):
        where = f"{level} {workload}"
        plays = {(part, replay): Replay(folder, part, replay, where) for part in PARTS for replay in REPLAYS}
        self.milliwatts = {}
        for replay in REPLAYS:
            start, end = plays[("start", replay)], plays[("end", replay)]
            if start.watts.keys() != end.watts.keys():
                raise Unusable(f"{where}: the {replay} plays of the two parts give other groups")
            # The replay keeps its own time, which leaves out part of a
            # stopped clock's span (1585 of the idle tile's 1599 ns).
            seconds = end.seconds - start.seconds
            expected = (window[1] - window[0]) * 1e-9
            if abs(seconds - expected) > WINDOW_SHARE * expected:
                raise Unusable(f"{where}: the {replay} plays span {seconds * 1e9:.1f} ns between the two parts,"
                               f" the window {expected * 1e9:.1f} ns")
            self.milliwatts[replay] = {group: 1e3 * (end.watts[group] * end.seconds - start.watts[group] * start.seconds)
                                       / seconds for group in end.watts}
        self.groups = set(plays[("end", "plain")].watts)
        self.edges = plays[("end", "glitch")].edges
        for replay in REPLAYS:
            if self.milliwatts[replay].get("cells", 0.0) <= 0.0:
                raise Unusable(f"{where}: the {replay} play gives its cells no power")

    def cells(self, replay):
        return self.milliwatts[replay]["cells"]

    def total(self, replay):
        return sum(self.milliwatts[replay].values())


def read_session(replays, level, workload, window):
    where = f"{level} {workload}"
    session = Session(Path(replays) / f"{level}-{workload}", level, workload, window)
    tiles = {f"u_tile{index}" for index in range(TILES)}
    expected = {"cells"} | (tiles if level == "duckweed_rs" else set())
    if session.groups != expected:
        raise Unusable(f"{where}: the replay holds the groups {sorted(session.groups)}, not {sorted(expected)}")
    return session


def block(top_cells, tile):
    return {
        "workload": top_cells["workload"] + TILES * tile["workload"],
        "idle": top_cells["idle"] + TILES * tile["idle"],
        "partial": top_cells["partial"] + LOADED_IN_PARTIAL * tile["partial"] + (TILES - LOADED_IN_PARTIAL) * tile["idle"],
    }


def ratio_verdicts(label, figures):
    failed = False
    for workload, limit in LIMITS_PCT.items():
        ratio = 100.0 * figures[workload] / figures["workload"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {workload}/full load with glitches, {label}: {ratio:.1f}% (at most {limit:.0f}%)")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Glitch power of both levels in the three workloads.")
    parser.add_argument("--bench", required=True, help="folder of the testbench logs, WORKLOAD.log")
    parser.add_argument("--activity", required=True, help="folder of the dumps, WORKLOAD.start.vcd and WORKLOAD.end.vcd")
    parser.add_argument("--replays", required=True, help="folder of the replays, LEVEL-WORKLOAD/")
    parser.add_argument("--signoff-runs", required=True, help="folder of sign-off's power runs, LEVEL-WORKLOAD/report.json")
    parser.add_argument("--corner", required=True, help="Liberty corner of the replays")
    args = parser.parse_args()

    try:
        windows = {workload: bench_window(args.bench, workload) for workload in WORKLOADS}
        for workload in WORKLOADS:
            check_dumps(args.activity, workload, windows[workload])
        signoff = {(level, workload): Signoff(args.signoff_runs, level, workload, args.corner, windows[workload])
                   for level in LEVELS for workload in WORKLOADS}
        sessions = {(level, workload): read_session(args.replays, level, workload, windows[workload])
                    for level in LEVELS for workload in WORKLOADS}
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    # LEVELS
    print(f"sign-off's power runs: {args.signoff_runs}")
    print(f"replays: {args.replays}, from reset to the start and to the end of each steady window")
    print(f"\nPower of each level at the corner {args.corner}, over the bench's steady window")
    print("  rs_tile: u_tile0's ports replayed through the tile's routed netlist alone")
    print("  duckweed_rs: the top's own cells, replayed with the tile's netlist in all eight instances")
    print(f"  {'level':<13}{'workload':<10}{'sign-off':>10}{'no glitch':>11}{'glitch':>10}{'share':>9}"
          f"{'vs sign-off':>13}   edges with delays")
    failed = False
    level_figures = {}
    for level in LEVELS:
        for workload in WORKLOADS:
            session = sessions[(level, workload)]
            reference = signoff[(level, workload)]
            reference_mw = reference.cells if level == "duckweed_rs" else reference.power
            plain, glitch = session.cells("plain"), session.cells("glitch")
            level_figures[(level, workload)] = (plain, glitch)
            share = 100.0 * (glitch - plain) / plain
            agreement = 100.0 * (plain - reference_mw) / reference_mw
            played, edges = session.edges
            flag = ""
            if abs(agreement) > AGREEMENT_PCT:
                flag = f"  beyond {AGREEMENT_PCT:.0f}%"
                failed = True
            print(f"  {level:<13}{workload:<10}{reference_mw:>10.4f}{plain:>11.4f}{glitch:>10.4f}{share:>+8.2f}%"
                  f"{agreement:>+12.2f}%   {played} of {edges}{flag}")
    print("  Figures in mW. The share is the glitch play less the play without delays, and the last column the"
          " play without delays against sign-off's.")
    if failed:
        print(f"FAIL a play without delays is more than {AGREEMENT_PCT:.0f}% from sign-off's figure,"
              " so it did not follow the bench's activity")

    # WHOLE BLOCK
    # Counted as sign-off counts it, from the top's own cells and u_tile0's
    # run of the same workload. The flat replay's own sum follows.
    tile = {replay: {w: level_figures[("rs_tile", w)][index] for w in WORKLOADS} for index, replay in enumerate(REPLAYS)}
    top = {replay: {w: level_figures[("duckweed_rs", w)][index] for w in WORKLOADS} for index, replay in enumerate(REPLAYS)}
    signoff_block = block({w: signoff[("duckweed_rs", w)].cells for w in WORKLOADS},
                          {w: signoff[("rs_tile", w)].power for w in WORKLOADS})
    counted = {replay: block(top[replay], tile[replay]) for replay in REPLAYS}
    flat = {replay: {w: sessions[("duckweed_rs", w)].total(replay) for w in WORKLOADS} for replay in REPLAYS}
    print("\nPower of the whole block in mW: tiles counted from u_tile0's run (8 x at full load and idle,"
          " 2 x partial + 6 x idle in partial), and every tile as it ran in the top's replay")
    print(f"  {'run':<10}{'sign-off':>10}{'no glitch':>11}{'glitch':>10}{'flat, no glitch':>17}{'flat, glitch':>14}")
    for workload in WORKLOADS:
        print(f"  {workload:<10}{signoff_block[workload]:>10.4f}{counted['plain'][workload]:>11.4f}"
              f"{counted['glitch'][workload]:>10.4f}{flat['plain'][workload]:>17.4f}{flat['glitch'][workload]:>14.4f}")

    failed |= ratio_verdicts("tiles counted from u_tile0", counted["glitch"])
    failed |= ratio_verdicts("every tile as it ran", flat["glitch"])

    # STATIC DROP
    # The drop was judged at 1.25 times sign-off's full load, which covers a
    # glitch figure up to that power. Above it the drop has to be run again.
    full = max(counted["glitch"]["workload"], flat["glitch"]["workload"])
    scale = full / signoff_block["workload"]
    verdict = "PASS" if scale <= DROP_POWER_SCALE else "FAIL"
    print(f"{verdict} full load with glitches {full:.3f} mW is {scale:.3f} times sign-off's {signoff_block['workload']:.3f} mW"
          f" (at most {DROP_POWER_SCALE}, at which the static drop was judged)")
    if verdict == "FAIL":
        failed = True
        print(f"  the static drop must be run again at {full:.3f} mW, {scale:.3f} times sign-off's full-load run,"
              " and stay within 3%")
    else:
        print("not run: the static drop, since the glitch figure stays within the power that it was judged at")
    print("not run: the top with its tiles as macros, since the replay moves a macro's outputs at random")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
