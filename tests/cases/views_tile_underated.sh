#!/usr/bin/env bash
# Deliberate test bug: the tile's Liberty in a copy of the views is replaced
# by its underated model, as handed on before the views kept the derates.
set -eu
views=$1
underated=$2
for corner in ss tt ff; do
  rm "$views/rs_tile/rs_tile_$corner.lib"
  cp "$underated/rs_tile_$corner.lib" "$views/rs_tile/rs_tile_$corner.lib"
done
