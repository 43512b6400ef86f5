#!/usr/bin/env bash
# Deliberate test bug: one scan flop of the netlist takes a constant on its
# scan input, which cuts its chain. The scan-shift simulation must reject it.
set -eu
in=$1
out=$2
index=${3:-1000}
python3 - "$in" "$out" "$index" <<'PYTHON'
import re, sys
source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((?:\\\S+\s|[^;])*?\);", text))
if len(flops) <= index:
    sys.exit(f"{source}: {len(flops)} scan flops, none at index {index}")
flop = flops[index]
cut, count = re.subn(r"\.SI\((?:\\\S+\s|[^()])*\)", ".SI(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"no scan input on {flop.group(1).strip()}")
open(target, "w").write(text[:flop.start()] + cut + text[flop.end():])
print(f"scan input of {flop.group(1).strip()} tied low")
PYTHON
