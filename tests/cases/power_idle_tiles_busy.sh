#!/usr/bin/env bash
# Deliberate test bug: in copies of the idle reports every tile draws its
# full-load power, as it would with a tile clock gate that never closes. The
# tile's idle run takes the workload run's figures, and the top's idle run
# counts eight such tiles.
set -eu
python3 - "$@" <<'PYTHON'
import json, sys
tile_idle, tile_workload, top_idle = sys.argv[1:4]
busy = json.load(open(tile_workload))["figures"]
report = json.load(open(tile_idle))
report["figures"].update({name: value for name, value in busy.items() if name.endswith("_power_mw") or name == "power_mw"})
json.dump(report, open(tile_idle, "w"), indent=1)
report = json.load(open(top_idle))
figures = report["figures"]
cells = figures["power_mw"] - figures["macro_power_mw"]
figures["macro_power_mw"] = 8 * busy["power_mw"]
figures["power_mw"] = cells + figures["macro_power_mw"]
json.dump(report, open(top_idle, "w"), indent=1)
PYTHON
