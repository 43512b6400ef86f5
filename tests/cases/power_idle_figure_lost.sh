#!/usr/bin/env bash
# Deliberate test bug: the power figure is taken out of a copy of the idle
# run's report, as from a power run that stopped before its total.
set -eu
python3 - "$1" <<'PYTHON'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
if report["figures"].pop("power_mw", None) is None:
    sys.exit("no power_mw in " + path)
json.dump(report, open(path, "w"), indent=1)
PYTHON
