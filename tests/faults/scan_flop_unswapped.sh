#!/usr/bin/env bash
# Deliberate test bug: one scan flop is left as the plain flop it was before
# the scan swap. The scan plan must reject a flop without scan.
set -eu
in=$1
out=$2
index=${3:-1000}
python3 - "$in" "$out" "$index" <<'PYTHON'
import re, sys
source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
flops = list(re.finditer(r"\n\s*SDFHx([123])_ASAP7_75t_(\w+)\s+(\\\S+\s|\S+)\s*\((?:\\\S+\s|[^;])*?\);", text))
if len(flops) <= index:
    sys.exit(f"{source}: {len(flops)} scan flops, none at index {index}")
flop = flops[index]
plain = re.sub(r",?\s*\.(SE|SI)\((?:\\\S+\s|[^()])*\)", "", flop.group(0))
plain = plain.replace(f"SDFHx{flop.group(1)}_", f"DFFHQNx{flop.group(1)}_", 1)
open(target, "w").write(text[:flop.start()] + plain + text[flop.end():])
print(f"{flop.group(3).strip()} is a plain flop")
PYTHON
