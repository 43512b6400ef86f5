#!/usr/bin/env bash
# Deliberate test bug: a clock port of one scope stops in a copy of the
# port activity, as from a dump taken behind a gate that never opens. The
# port keeps its declaration under a code of its own, held at 0.
set -eu
python3 - "$@" <<'PYTHON'
import sys
path, scope, port = sys.argv[1:4]
lines = open(path).read().split("\n")
stack, found, first_time = [], None, None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        stack.append(words[2])
    elif words[0] == "$upscope":
        stack.pop()
    elif words[0] == "$var" and ".".join(stack) == scope and words[4] == port:
        found = number
    elif words[0].startswith("#"):
        first_time = number
        break
if found is None or first_time is None:
    sys.exit(f"no {scope}.{port} in {path}")
words = lines[found].split()
words[3] = "stopped_clock"
lines[found] = " " * (len(lines[found]) - len(lines[found].lstrip())) + " ".join(words)
lines.insert(first_time + 1, "0stopped_clock")
open(path, "w").write("\n".join(lines))
PYTHON
