#!/usr/bin/env bash
# Deliberate test bug: one scan flop is left as the plain flop it was before
# the scan swap. The scan plan must reject a flop without scan.
source "$(dirname "${BASH_SOURCE[0]}")/netlist_edit.sh"
edit_netlist "${3:-1000}" <<'PYTHON'
# The kit's plain flops come in drives 1 to 3 only.
twins = [cell for cell in flops if re.match(r"SDFHx[123]_ASAP7_75t_\w+$", cell.group(1))]
cell = pick(twins, int(arguments[0]))
plain = re.sub(r",?\s*\.(SE|SI)\((?:\\\S+\s|[^()])*\)", "", cell.group(0))
plain = plain.replace("SDFHx", "DFFHQNx", 1)
write((cell, plain))
print(f"{name(cell)} is a plain flop")
PYTHON
