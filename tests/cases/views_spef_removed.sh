#!/usr/bin/env bash
# Deliberate test bug: the tile's SPEF is taken out of a copy of the views,
# as from a hand-off that was copied in part.
set -eu
views=$1
rm "$views/rs_tile/rs_tile.spef"
