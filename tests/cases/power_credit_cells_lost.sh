#!/usr/bin/env bash
# Deliberate test bug: every cell of credit return is taken out of a copy of
# the class table, as from a class run that stopped part way.
set -eu
table=$1
count=$(grep -c -P '\tcredit return$' "$table" || true)
if [ "$count" -eq 0 ]; then
  echo "no credit return cell in $table" >&2
  exit 1
fi
grep -v -P '\tcredit return$' "$table" > "$table.part"
mv "$table.part" "$table"
