#!/usr/bin/env bash
# Deliberate test bug: two scan flops far apart in the netlist trade scan
# inputs, which moves flops between chains. The scan-shift simulation must
# reject the chain lengths.
source "$(dirname "${BASH_SOURCE[0]}")/netlist_edit.sh"
edit_netlist <<'PYTHON'
if len(flops) < 200:
    sys.exit(f"{source}: {len(flops)} scan flops")
first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
nets = [re.search(pin.format("SI"), cell.group(0)).group(1) for cell in (first, second)]
write(*[(cell, re.sub(pin.format("SI"), lambda m, net=net: f".SI({net})", cell.group(0)))
        for cell, net in zip((first, second), reversed(nets))])
print(f"scan inputs of {name(first)} and {name(second)} swapped")
PYTHON
