#!/usr/bin/env bash
# Deliberate test bug: the played time is taken out of a copy of a play's
# table, as from a replay that stopped before its energy summary.
set -eu
table=$1
grep -q '^seconds	' "$table"
sed -i '/^seconds	/d' "$table"
