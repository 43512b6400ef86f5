#!/usr/bin/env bash
# Deliberate test bug: the first group's total in a copy of a replay's power
# table is written with a decimal comma, as under another locale.
set -eu
table=$1
sed -i '2s/\.\([0-9]*\)$/,\1/' "$table"
sed -n 2p "$table" | grep -q ',[0-9]*$'
