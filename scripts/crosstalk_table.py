import argparse
import os
import re
import sys

GROUPS = [
    "clock-gate enables",
    "fill bus in",
    "fill bus out",
    "fill bus between the stages",
    "issue_ outputs",
    "grant broadcasts",
    "wakeup and cancel fan-out",
    "allocation buses",
    "disp_ inputs",
    "tile select and tag match",
    "other",
]
LEVELS = {"rs_tile": "tile", "model": "top, tile model", "flat": "flat"}
CHECKS = ["setup", "hold"]
PASSES = ["without", "with"]


class Unreadable(Exception):
    pass


def count_couplings(path):
    couplings = 0
    grounded = 0
    nets = 0
    section = None
    try:
        with open(path, errors="replace") as spef:
            first = spef.readline()
            if not first.startswith("*SPEF"):
                raise Unreadable(f"{path}: not a SPEF file")
            for line in spef:
                if line.startswith("*D_NET"):
                    nets += 1
                    section = None
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*"):
                    section = None
                elif section == "cap" and line.strip():
                    fields = line.split()
                    if len(fields) == 4:
                        couplings += 1
                    elif len(fields) == 3:
                        grounded += 1
                    else:
                        raise Unreadable(f"{path}: unparsed capacitance line: {line.strip()}")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not nets:
        raise Unreadable(f"{path}: no net")
    return nets, couplings, grounded


def couplings(files):
    failures = []
    for path in files:
        try:
            nets, coupled, grounded = count_couplings(path)
        except Unreadable as error:
            failures.append(f"FAIL {error}")
            continue
        print(f"{path}: {nets} nets, {coupled} coupling and {grounded} ground capacitances")
        if not coupled:
            failures.append(f"FAIL {path}: no coupling capacitance, so the layout's neighbours are not in it")
    for line in failures:
        print(line)
    return 1 if failures else 0


# A session folder holds the flat script's summary (modes, port references,
# its own failures) and one crosstalk report a mode.
def read_session(folder):
    level = os.path.basename(os.path.dirname(folder.rstrip("/")))
    corner = os.path.basename(folder.rstrip("/"))
    if level not in LEVELS:
        raise Unreadable(f"{folder}: not a session folder of a level")
    summary = os.path.join(folder, "summary.txt")
    if not os.path.isfile(summary):
        raise Unreadable(f"{LEVELS[level]} {corner}: no result, see {folder}.log")
    session = {"level": level, "corner": corner, "modes": [], "references": [], "failures": [],
               "ends": {}, "paths": []}
    verdict = None
    for line in open(summary):
        line = line.rstrip("\n")
        found = re.match(r"^mode (\S+) \(", line)
        if found:
            session["modes"].append(found.group(1))
        found = re.match(r"^  (\S+) port reference \((sign-off's|own)\): (.+)$", line)
        if found:
            session["references"].append((session["modes"][-1], *found.groups()))
        if line.startswith("FAIL ") and " worst slack " not in line:
            session["failures"].append(f"{LEVELS[level]} {line[5:]}")
        found = re.match(r"^FLAT TIMING (\S+): (PASS|FAIL)$", line)
        if found:
            verdict = found.group(2)
    if verdict is None or not session["modes"]:
        raise Unreadable(f"{LEVELS[level]} {corner}: the summary has no verdict or no mode")
    for mode in session["modes"]:
        read_report(os.path.join(folder, mode, "crosstalk.tsv"), mode, session)
    return session


def read_report(path, mode, session):
    if not os.path.isfile(path):
        raise Unreadable(f"{LEVELS[session['level']]} {session['corner']} {mode}: no crosstalk report")
    done = False
    counts = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        where = f"{path} line {number}"
        if done:
            raise Unreadable(f"{where}: a line after the end")
        if fields == ["done"]:
            done = True
            continue
        if fields[0] == "end" and len(fields) == 7:
            _, check, timing, slack, group, endpoint, start = fields
            if check not in CHECKS or timing not in PASSES or group not in GROUPS:
                raise Unreadable(f"{where}: unparsed line")
            key = (mode, check, group, timing)
            worst = session["ends"].setdefault(key, [0, None])
            worst[0] += 1
            value = number_of(slack, where)
            if worst[1] is None or value < worst[1][0]:
                worst[1] = (value, start, endpoint)
            counts[(check, timing)] = counts.get((check, timing), 0) + 1
            if timing == "with" and value < 0:
                violations = session["ends"].setdefault((mode, check, group, "violating"), [0, None])
                violations[0] += 1
        elif fields[0] == "path" and len(fields) == 9:
            _, check, group, without, with_, start, endpoint, required, stages = fields
            if check not in CHECKS or group not in GROUPS:
                raise Unreadable(f"{where}: unparsed line")
            session["paths"].append((mode, check, group, number_of(without, where), number_of(with_, where),
                                     start, endpoint, number_of(required, where), stages))
        else:
            raise Unreadable(f"{where}: unparsed line")
    if not done:
        raise Unreadable(f"{path}: the report stops before its end")
    for check in CHECKS:
        if counts.get((check, "without"), 0) == 0 or counts.get((check, "without")) != counts.get((check, "with")):
            raise Unreadable(f"{path}: {check} has no endpoints, or not the same ones without and with neighbours")


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text} is not a number")


def table(folders):
    failures = []
    sessions = []
    for folder in folders:
        try:
            sessions.append(read_session(folder))
        except Unreadable as error:
            failures.append(f"FAIL {error}")
    print("CROSSTALK TIMING")
    print("Slack in ps of each group's worst endpoint, without and with switching neighbours.")
    for session in sessions:
        references = "; ".join(f"{mode} {clock} {source} {pin}" for mode, clock, source, pin in session["references"])
        print(f"{LEVELS[session['level']]} {session['corner']}: modes {', '.join(session['modes'])}; "
              f"port references: {references}")
    print()
    header = f"{'level':<16} {'mode':<6} {'check':<9} {'group':<28} {'ends':>6} {'without':>8} {'with':>8} {'change':>8} {'failing':>7}"
    print(header)
    print("-" * len(header))
    order = {"SS": 0, "FF": 1}
    rows = sorted(sessions, key=lambda session: (list(LEVELS).index(session["level"]), order.get(session["corner"], 2)))
    for level in LEVELS:
        for mode in ("func", "shift"):
            for check in CHECKS:
                for session in rows:
                    if session["level"] != level or mode not in session["modes"]:
                        continue
                    overall = [None, None]
                    for group in GROUPS:
                        without = session["ends"].get((mode, check, group, "without"))
                        with_ = session["ends"].get((mode, check, group, "with"))
                        if not without and not with_:
                            continue
                        failing = session["ends"].get((mode, check, group, "violating"), [0])[0]
                        low = [None if item is None else item[1][0] for item in (without, with_)]
                        for at in (0, 1):
                            if low[at] is not None and (overall[at] is None or low[at] < overall[at]):
                                overall[at] = low[at]
                        change = "" if None in low else f"{low[1] - low[0]:+8.1f}"
                        ends = max(item[0] for item in (without, with_) if item)
                        print(f"{LEVELS[level]:<16} {mode:<6} {session['corner'] + ' ' + check:<9} {group:<28} {ends:>6} "
                              f"{figure(low[0]):>8} {figure(low[1]):>8} {change:>8} {failing:>7}")
                    if overall[1] is not None and overall[1] < 0:
                        failures.append(f"FAIL {LEVELS[level]} {mode} {session['corner']} {check}: "
                                        f"{overall[1]:.1f} ps with neighbours ({overall[0]:.1f} ps without)")
    print()
    print("The top with the tile's model couples only the top's own nets: the model has no wires inside.")
    print()
    print("Worst path of each group with neighbours, the same path without them, the change of its required")
    print("time and the stages that moved most against the check:")
    for session in rows:
        for mode, check, group, without, with_, start, endpoint, required, stages in session["paths"]:
            print(f"  {LEVELS[session['level']]} {mode} {session['corner']} {check}, {group}: {with_:.1f} "
                  f"(without {without:.1f}) {start} -> {endpoint}; required {required:+.1f}; {stages}")
    print()
    for session in sessions:
        failures.extend(f"FAIL {line}" for line in session["failures"])
    for line in failures:
        print(line)
    print(f"CROSSTALK TIMING: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="worst slack by path group without and with switching neighbours")
    commands = parser.add_subparsers(dest="command", required=True)
    spefs = commands.add_parser("couplings", help="refuse a SPEF file without coupling capacitance")
    spefs.add_argument("files", nargs="+")
    report = commands.add_parser("table", help="the table from the session folders (LEVEL/CORNER)")
    report.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "couplings":
        return couplings(arguments.files)
    return table(arguments.folders)


if __name__ == "__main__":
    sys.exit(main())
