#!/usr/bin/env bash
# Deliberate test bug: a copy of the class table names every fill and decap
# cell as synthesized logic, as a class run that lost its fill rule would.
set -eu
table=$1
count=$(grep -c -P '\tfill and decap\t' "$table" || true)
if [ "$count" -eq 0 ]; then
  echo "no fill or decap cell in $table" >&2
  exit 1
fi
sed -i 's/\tfill and decap\t/\tsynthesized logic\t/' "$table"
