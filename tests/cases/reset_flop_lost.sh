#!/usr/bin/env bash
# Deliberate test bug: one control flop loses its synchronous reset. Its data
# input is taken from its own output, so it holds the unknown state it starts
# in. The four-state reset simulation must reject it.
source "$(dirname "${BASH_SOURCE[0]}")/netlist_edit.sh"
edit_netlist "${3:-issue_valid\$}" <<'PYTHON'
prefix = re.compile(r"\\?" + re.escape(arguments[0]))
cell = next((cell for cell in flops if prefix.match(cell.group(2))), None)
if cell is None:
    sys.exit(f"{source}: no scan flop named {arguments[0]}")
output = re.search(pin.format("QN"), cell.group(0)).group(1)
held, count = re.subn(pin.format("D"), lambda m: f".D({output})", cell.group(0))
if count != 1:
    sys.exit("no data input on the flop")
write((cell, held))
print(f"{name(cell)} holds its own output")
PYTHON
