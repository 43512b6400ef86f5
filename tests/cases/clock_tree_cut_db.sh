#!/usr/bin/env bash
# Deliberate test bug: a copy of the routed database is cut to its first
# megabyte, as a copy that was interrupted would be.
set -eu
db=$1
truncate -s 1M "$db"
