#!/usr/bin/env bash
# Deliberate test bug: in a copy of a level's SPEF, the first register data
# net with little coupling loses all but a thousandth of its ground
# capacitance and gains 20 fF on its largest coupling, on both nets' sides.
# The victim's name is printed for the check's log to be searched.
set -eu
python3 - "$1" <<'PYTHON'
import re
import sys

path = sys.argv[1]
ADDED_PF = 0.02
GROUND_KEPT = 0.001


def blocks(lines):
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            yield start, number
            start = None


lines = open(path).readlines()
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
        names[fields[0]] = fields[1]

# VICTIM
victim = None
sections = {}
for start, end in blocks(lines):
    token = lines[start].split()[1]
    sections[token] = (start, end)
    if victim:
        continue
    body = lines[start:end]
    if not any(re.search(r":D I \*D SDFH", line) for line in body):
        continue
    cap = body.index("*CAP\n")
    res = body.index("*RES\n")
    ground = [line for line in body[cap + 1:res] if len(line.split()) == 3]
    couplings = [line.split() for line in body[cap + 1:res] if len(line.split()) == 4]
    internal = [entry for entry in couplings if re.fullmatch(r"\*\d+:\d+", entry[2]) and entry[1].startswith(token + ":")]
    total_coupled = sum(float(entry[3]) for entry in couplings)
    total_ground = sum(float(line.split()[2]) for line in ground)
    if internal and total_coupled < 0.1 * (total_coupled + total_ground):
        victim = (token, max(internal, key=lambda entry: float(entry[3])))
if victim is None:
    sys.exit("no register data net with little coupling in " + path)
token, coupling = victim
other = coupling[2].split(":")[0]
if other not in sections:
    sys.exit(f"aggressor {other} of {token} has no net in {path}")

# VICTIM SIDE
start, end = sections[token]
ground_cut = 0.0
for number in range(start + 1, end):
    fields = lines[number].split()
    if len(fields) == 3 and fields[0].isdigit():
        ground_cut += float(fields[2]) * (1.0 - GROUND_KEPT)
        lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * GROUND_KEPT:g}\n"
    elif fields[1:3] == coupling[1:3]:
        lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) + ADDED_PF:g}\n"
header = lines[start].split()
lines[start] = f"*D_NET {header[1]} {float(header[2]) - ground_cut + ADDED_PF:g}\n"

# AGGRESSOR SIDE
start, end = sections[other]
mirrored = False
for number in range(start + 1, end):
    fields = lines[number].split()
    if len(fields) == 4 and {fields[1], fields[2]} == {coupling[1], coupling[2]}:
        lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) + ADDED_PF:g}\n"
        mirrored = True
if not mirrored:
    sys.exit(f"aggressor {other} does not list its coupling to {token}")
header = lines[start].split()
lines[start] = f"*D_NET {header[1]} {float(header[2]) + ADDED_PF:g}\n"

open(path, "w").writelines(lines)
print(re.sub(r"\\(.)", r"\1", names.get(token, token)))
PYTHON
