import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(-min|-max)\s+(\S+)(\s.*)?$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")


class Unresolved(Exception):
    pass


def read_references(path):
    corner = None
    references = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "corner":
            corner = fields[1]
        elif fields[0] == "reference":
            clock, pin, early, late = fields[1:5]
            if "none" in (early, late):
                raise Unresolved(f"{path}: no arrival of {clock} at {pin}")
            references[clock] = (pin, float(early), float(late))
    if corner is None or not references:
        raise Unresolved(f"{path}: no corner or no reference register")
    return corner, references


def resolve(lines, corner, references, level):
    clocks = {}
    out = []
    noted = False
    for number, line in enumerate(lines, 1):
        where = f"line {number}"
        if HELPER.match(line):
            out.extend(note(corner, references, level))
            noted = True
            continue
        found = REFERENCE.match(line)
        if found:
            variable, clock = found.groups()
            if clock not in references:
                raise Unresolved(f"{where}: no reference register for {clock}")
            clocks[variable] = clock
            continue
        found = DELAY.match(line)
        if found and found.group(3) in clocks:
            indent, kind, variable, side, value, rest = found.groups()
            try:
                budget = float(value)
            except ValueError:
                raise Unresolved(f"{where}: budget {value} is not a number")
            clock = clocks[variable]
            _, early, late = references[clock]
            arrival = late if side == "-max" else early
            delay = budget + arrival if kind == "input" else budget - arrival
            out.append(f"{indent}set_{kind}_delay -clock {clock} {side} {delay:.3f}{rest or ''}\n")
            continue
        if any(re.search(rf"\${variable}\b", line) for variable in clocks) or HELPER_WORDS.search(line):
            raise Unresolved(f"{where}: port reference left in: {line.strip()}")
        out.append(line)
    if not noted:
        raise Unresolved("the SDC does not source the sign-off helper")
    return out


def note(corner, references, level):
    lines = [
        f"# PORT REFERENCES AT {corner}\n",
        f"# Port budgets count from each clock's mean arrival at the registers of\n",
        f"# {level}, taken at the register nearest that mean. Its late arrival is\n",
        "# added to each input's -max delay and taken off each output's, its early\n",
        "# arrival likewise for -min.\n",
    ]
    for clock, (pin, early, late) in sorted(references.items()):
        lines.append(f"#   {clock}: {pin}, {early:.3f} to {late:.3f} ps\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write an SDC with its port references resolved into delays.")
    parser.add_argument("sdc")
    parser.add_argument("references", help="timing session report with the reference registers")
    parser.add_argument("--level", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        corner, references = read_references(args.references)
        lines = resolve(open(args.sdc).readlines(), corner, references, args.level)
    except (OSError, Unresolved) as error:
        print(f"FAIL {args.sdc}: {error}")
        return 1
    with open(args.output, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
