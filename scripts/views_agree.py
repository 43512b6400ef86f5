import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS", "setup_slack_{mode}_SS_ns"), ("hold", "FF", "hold_slack_{mode}_FF_ns"))


class Missing(Exception):
    pass


def read_session(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no result {path}")
    found = {"worst": {}, "ports": {}, "pins": {}, "references": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                found["worst"][fields[1]] = None if fields[2] == "none" else float(fields[2])
            elif fields[0] == "port":
                slacks = tuple(None if value == "none" else float(value) for value in fields[3:5])
                found["ports"][fields[1]] = (fields[2],) + slacks + (fields[5],)
            elif fields[0] == "pin":
                slacks = tuple(None if value == "none" else float(value) for value in fields[3:5])
                found["pins"][fields[1]] = (fields[2],) + slacks + (fields[5], int(fields[6]))
            elif fields[0] == "reference":
                found["references"][fields[1]] = fields[2]
            elif fields[0] == "unannotated":
                found["unannotated"] = int(fields[1])
        except (IndexError, ValueError):
            raise Missing(f"{path}: unreadable line {number}")
    return found


def signoff(args):
    sessions = {}
    for level, mode, corner, path in args.result:
        sessions[level, mode, corner] = path
    failures = []
    rows = []
    for level in dict.fromkeys(level for level, _, _ in sessions):
        report_path = Path(args.signoff) / level / "report.json"
        try:
            figures = json.loads(report_path.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{level}: no sign-off figures in {report_path}: {error}")
            continue
        for mode in dict.fromkeys(mode for other, mode, _ in sessions if other == level):
            for check, corner, key in CHECKS:
                key = key.format(mode=mode)
                where = f"{level} {mode} {check} at {corner}"
                theirs = figures.get(key)
                if theirs is None:
                    failures.append(f"{where}: sign-off has no figure {key}")
                    continue
                theirs *= 1000.0
                try:
                    session = read_session(sessions[level, mode, corner])
                except (KeyError, Missing) as error:
                    failures.append(f"{where}: {error}")
                    continue
                ours = session["worst"].get(check)
                if ours is None:
                    failures.append(f"{where}: the views give no {check} figure")
                    continue
                loose = session.get("unannotated")
                if loose is None:
                    failures.append(f"{where}: no count of drivers without parasitics")
                elif loose:
                    failures.append(f"{where}: {loose} drivers without full parasitics")
                difference = ours - theirs
                rows.append((level, mode, check, corner, ours, theirs, difference))
                if abs(difference) > args.bound:
                    failures.append(f"{where}: {ours:.1f} ps from the views, {theirs:.1f} ps in sign-off")
    print(f"{'level':<12} {'mode':<6} {'check':<6} {'corner':<6} {'views (ps)':>11} {'sign-off (ps)':>14} {'difference':>11}")
    for level, mode, check, corner, ours, theirs, difference in rows:
        print(f"{level:<12} {mode:<6} {check:<6} {corner:<6} {ours:>11.1f} {theirs:>14.1f} {difference:>+11.1f}")
    return finish(failures, f"views against sign-off, within {args.bound:g} ps")


def family(port, direction):
    name = re.sub(r"\[\d+\]$", "", port)
    return (name.split("_")[0] + "_*" if "_" in name else name) + (" in" if direction == "input" else " out")


def arcs(args):
    failures = []
    for corner, flat_path, model_path in args.corner:
        try:
            flat = read_session(flat_path)["ports"]
            model = read_session(model_path)["ports"]
        except Missing as error:
            failures.append(f"{corner}: {error}")
            continue
        if not flat or set(flat) != set(model):
            failures.append(f"{corner}: the flat netlist and the timing view have different ports")
            continue
        groups = {}
        worst = []
        clocks = sorted(port for port in flat if flat[port][3] == "clock")
        for port in sorted(set(flat) - set(clocks)):
            for index, check in enumerate(("setup", "hold"), 1):
                ours, theirs = model[port][index], flat[port][index]
                if ours is None and theirs is None:
                    continue
                group = groups.setdefault((family(port, flat[port][0]), check), [0, 0.0, 0])
                if ours is None or theirs is None:
                    group[2] += 1
                    failures.append(f"{corner} {port} {check}: timed {'flat only' if ours is None else 'in the view only'}")
                    continue
                difference = ours - theirs
                group[0] += 1
                if abs(difference) >= abs(group[1]):
                    group[1] = difference
                worst.append((abs(difference), port, check, ours, theirs))
                if abs(difference) > args.bound:
                    failures.append(f"{corner} {port} {check}: {ours:.1f} ps from the view, {theirs:.1f} ps flat")
        print(f"\nports at {corner}, slack from the timing view less flat slack")
        print(f"{'ports':<16} {'check':<6} {'compared':>9} {'largest (ps)':>13} {'one side only':>14}")
        for (name, check), (count, largest, single) in sorted(groups.items()):
            print(f"{name:<16} {check:<6} {count:>9} {largest:>+13.1f} {single:>14}")
        print(f"clock ports, not compared: {', '.join(clocks) or 'none'}")
        for _, port, check, ours, theirs in sorted(worst, reverse=True)[:5]:
            print(f"  {port} {check}: view {ours:.1f} ps, flat {theirs:.1f} ps")
    return finish(failures[:40], f"timing view against flat timing, within {args.bound:g} ps")


def pins(args):
    failures = []
    for corner, flat_path, model_path in args.corner:
        try:
            flat = read_session(flat_path)
            model = read_session(model_path)
        except Missing as error:
            failures.append(f"{corner}: {error}")
            continue
        for side, session in (("flat", flat), ("view", model)):
            loose = session.get("unannotated")
            if loose is None:
                failures.append(f"{corner} {side}: no count of drivers without parasitics")
            elif loose:
                failures.append(f"{corner} {side}: {loose} drivers without full parasitics")
        references = sorted(set(flat["references"]) | set(model["references"]))
        if not references:
            failures.append(f"{corner}: no port reference on either side")
        for clock in references:
            theirs, ours = flat["references"].get(clock), model["references"].get(clock)
            if theirs != ours:
                failures.append(f"{corner} {clock}: port budgets count from {theirs} flat and from {ours} with the view")
        flat_pins, model_pins = flat["pins"], model["pins"]
        if not flat_pins or set(flat_pins) != set(model_pins):
            failures.append(f"{corner}: the flat netlist and the timing view have different block pins")
            continue
        groups = {}
        beyond = {}
        clocks = set()
        for pin in sorted(flat_pins):
            direction, _, _, kind, _ = flat_pins[pin]
            if kind == "clock" or model_pins[pin][3] == "clock":
                clocks.add(pin.split("/", 1)[1])
                continue
            port = pin.split("/", 1)[1]
            for index, check in enumerate(("setup", "hold"), 1):
                ours, theirs = model_pins[pin][index], flat_pins[pin][index]
                if ours is None and theirs is None:
                    continue
                group = groups.setdefault((family(port, direction), check), [0, 0.0, 0])
                if ours is None or theirs is None:
                    group[2] += 1
                    failures.append(f"{corner} {pin} {check}: timed {'flat only' if ours is None else 'in the view only'}")
                    continue
                difference = ours - theirs
                group[0] += 1
                if abs(difference) >= abs(group[1]):
                    group[1] = difference
                if abs(difference) > args.bound:
                    side = "more" if difference > 0 else "less"
                    found = beyond.setdefault((check, side), [0, 0.0, ""])
                    found[0] += 1
                    if abs(difference) > abs(found[1]):
                        found[1:] = [difference, f"{pin} ({ours:.1f} ps with the view, {theirs:.1f} ps flat)"]
        print(f"\nblock pins at {corner}, slack with the block's view less flat slack")
        for clock in references:
            print(f"port budgets of {clock} count from {flat['references'].get(clock)}")
        print(f"{'pins':<16} {'check':<6} {'compared':>9} {'largest (ps)':>13} {'one side only':>14}")
        for (name, check), (count, largest, single) in sorted(groups.items()):
            print(f"{name:<16} {check:<6} {count:>9} {largest:>+13.1f} {single:>14}")
        print(f"clock pins, not compared: {', '.join(sorted(clocks)) or 'none'}")
        for (check, side), (count, largest, where) in sorted(beyond.items()):
            failures.append(f"{corner} {check}: {count} pins read {side} slack with the view than flat by over "
                            f"{args.bound:g} ps, {largest:+.1f} ps at {where}")
    shown = failures[:40] + ([f"and {len(failures) - 40} more"] if len(failures) > 40 else [])
    return finish(shown, f"block view inside the top against flat timing, within {args.bound:g} ps")


def finish(failures, what):
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{what}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare timing from the hand-off views with sign-off and flat timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    against_signoff = commands.add_parser("signoff")
    against_signoff.add_argument("--signoff", required=True, help="folder with LEVEL/report.json")
    against_signoff.add_argument("--bound", type=float, default=2.0, help="ps")
    against_signoff.add_argument("--result", nargs=4, action="append", required=True, metavar=("LEVEL", "MODE", "CORNER", "REPORT"))
    against_flat = commands.add_parser("arcs")
    against_flat.add_argument("--bound", type=float, default=5.0, help="ps")
    against_flat.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    inside = commands.add_parser("pins")
    inside.add_argument("--bound", type=float, default=5.0, help="ps")
    inside.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    args = parser.parse_args()
    return {"signoff": signoff, "arcs": arcs, "pins": pins}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
