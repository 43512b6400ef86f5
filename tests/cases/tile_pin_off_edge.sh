#!/usr/bin/env bash
# Deliberate test bug: the placed tile's busy pin is moved from the spine edge
# to the middle of the west edge, which the floorplan check must reject.
set -eu
def=${1:-build/rs_tile/global_place.def}
python3 - "$def" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = re.compile(r"(- busy \+ NET busy .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)", re.S)
text, count = pin.subn(lambda m: f"{m.group(1)}0 70000{m.group(4)}E{m.group(6)}", text, count=1)
if count != 1:
    sys.exit("busy pin not found in " + path)
open(path, "w").write(text)
PYTHON
