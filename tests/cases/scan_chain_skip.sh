#!/usr/bin/env bash
# Deliberate test bug: one scan flop takes the scan input of the flop before
# it in its chain, so that flop drops out and the chain is one flop short.
# The scan-shift simulation must reject the chain's length.
source "$(dirname "${BASH_SOURCE[0]}")/netlist_edit.sh"
edit_netlist "${3:-1000}" <<'PYTHON'
drivers = {}
for cell in statement.finditer(text):
    for output in ("Y", "QN"):
        net = re.search(pin.format(output), cell.group(3))
        if net:
            drivers[net.group(1).strip()] = cell

# Back from the chosen flop's scan input, through hold buffers, to the flop before it
cell = pick(flops, int(arguments[0]))
net = re.search(pin.format("SI"), cell.group(3)).group(1).strip()
driver = drivers.get(net)
while driver is not None and not driver.group(1).startswith("SDFH"):
    if not re.match(r"(BUF|HB)", driver.group(1)):
        sys.exit(f"scan input of {name(cell)} is driven by {driver.group(1)}")
    driver = drivers.get(re.search(pin.format("A"), driver.group(3)).group(1).strip())
if driver is None:
    sys.exit(f"no scan flop drives the scan input of {name(cell)}")
skipped_input = re.search(pin.format("SI"), driver.group(3)).group(1).strip()
write((cell, re.sub(pin.format("SI"), lambda m: f".SI({skipped_input} )", cell.group(0))))
print(f"{name(cell)} takes the scan input of {name(driver)}")
PYTHON
