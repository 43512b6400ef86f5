#!/usr/bin/env bash
# Deliberate test bug: one scan flop takes the scan input of the flop before
# it in its chain, so that flop drops out and the chain is one flop short.
# The scan-shift simulation must reject the chain's length.
set -eu
in=$1
out=$2
index=${3:-1000}
python3 - "$in" "$out" "$index" <<'PYTHON'
import re, sys
source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
statement = re.compile(r"\n\s*(\w+)\s+(\\\S+\s|\S+)\s*\(((?:\\\S+\s|[^;])*?)\);")
pin = r"\.{}\(((?:\\\S+\s|[^()])*)\)"
cells = list(statement.finditer(text))
flops = [cell for cell in cells if cell.group(1).startswith("SDFH")]
drivers = {}
for cell in cells:
    for output in ("Y", "QN"):
        net = re.search(pin.format(output), cell.group(3))
        if net:
            drivers[net.group(1).strip()] = cell

# Back from the chosen flop's scan input, through hold buffers, to the flop before it
flop = flops[index]
net = re.search(pin.format("SI"), flop.group(3)).group(1).strip()
driver = drivers.get(net)
while driver is not None and not driver.group(1).startswith("SDFH"):
    if not re.match(r"(BUF|HB)", driver.group(1)):
        sys.exit(f"scan input of {flop.group(2).strip()} is driven by {driver.group(1)}")
    driver = drivers.get(re.search(pin.format("A"), driver.group(3)).group(1).strip())
if driver is None:
    sys.exit(f"no scan flop drives the scan input of {flop.group(2).strip()}")
skipped_input = re.search(pin.format("SI"), driver.group(3)).group(1).strip()
bad = re.sub(pin.format("SI"), lambda m: f".SI({skipped_input} )", flop.group(0))
open(target, "w").write(text[:flop.start()] + bad + text[flop.end():])
print(f"{flop.group(2).strip()} takes the scan input of {driver.group(2).strip()}")
PYTHON
