#!/usr/bin/env bash
# Deliberate test bug: one control flop loses its synchronous reset. Its data
# input is taken from its own output, so it holds the unknown state it starts
# in. The four-state reset simulation must reject it.
set -eu
in=$1
out=$2
name=${3:-issue_valid\$}
python3 - "$in" "$out" "$name" <<'PYTHON'
import re, sys
source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
flop = re.search(r"\n\s*SDFH\w+\s+\\?" + re.escape(name) + r"\S*\s*\((?:\\\S+\s|[^;])*?\);", text)
if not flop:
    sys.exit(f"{source}: no scan flop named {name}")
output = re.search(r"\.QN\(((?:\\\S+\s|[^()])*)\)", flop.group(0)).group(1)
held, count = re.subn(r"\.D\((?:\\\S+\s|[^()])*\)", lambda m: f".D({output})", flop.group(0))
if count != 1:
    sys.exit("no data input on the flop")
open(target, "w").write(text[:flop.start()] + held + text[flop.end():])
print(f"{flop.group(0).split()[1]} holds its own output")
PYTHON
