#!/usr/bin/env bash
# Deliberate test bug: every RVT cell of a copy of the final netlist becomes
# its SLVT twin, which puts the SLVT share far above its limit.
set -eu
netlist=$1
count=$(grep -c '_ASAP7_75t_R ' "$netlist" || true)
if [ "$count" -eq 0 ]; then
  echo "no RVT cell in $netlist" >&2
  exit 1
fi
sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$netlist"
