#!/usr/bin/env bash
# Deliberate test bug: every coupling capacitance of a copy of a SPEF file is
# grounded on its own net's node, which leaves each net's total as it was.
set -eu
spef=$1
awk '/^\*CAP/ { cap = 1 } /^\*(RES|D_NET|CONN|END)/ { cap = 0 }
  cap && NF == 4 { print $1, $2, $4; next } { print }' "$spef" > "$spef.grounded"
mv "$spef.grounded" "$spef"
