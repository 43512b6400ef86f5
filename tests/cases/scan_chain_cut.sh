#!/usr/bin/env bash
# Deliberate test bug: one scan flop of the netlist takes a constant on its
# scan input, which cuts its chain. The scan-shift simulation must reject it.
source "$(dirname "${BASH_SOURCE[0]}")/netlist_edit.sh"
edit_netlist "${3:-1000}" <<'PYTHON'
cell = pick(flops, int(arguments[0]))
cut, count = re.subn(pin.format("SI"), ".SI(1'b0)", cell.group(0))
if count != 1:
    sys.exit(f"no scan input on {name(cell)}")
write((cell, cut))
print(f"scan input of {name(cell)} tied low")
PYTHON
