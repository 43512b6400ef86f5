#!/usr/bin/env bash
# Deliberate test bug: two scan flops far apart in the netlist trade scan
# inputs, which moves flops between chains. The scan-shift simulation must
# reject the chain lengths.
set -eu
in=$1
out=$2
python3 - "$in" "$out" <<'PYTHON'
import re, sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((?:\\\S+\s|[^;])*?\);", text))
if len(flops) < 200:
    sys.exit(f"{source}: {len(flops)} scan flops")
first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
scan_input = re.compile(r"\.SI\(((?:\\\S+\s|[^()])*)\)")
nets = [scan_input.search(flop.group(0)).group(1) for flop in (first, second)]
swapped = [scan_input.sub(lambda m, net=net: f".SI({net})", flop.group(0)) for flop, net in zip((first, second), reversed(nets))]
text = text[:first.start()] + swapped[0] + text[first.end():second.start()] + swapped[1] + text[second.end():]
open(target, "w").write(text)
print(f"scan inputs of {first.group(1).strip()} and {second.group(1).strip()} swapped")
PYTHON
