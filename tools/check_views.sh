#!/usr/bin/env bash
set -u
views=$1
work=$2
signoff=$3
shift 3
levels=${*:-rs_tile duckweed_rs}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
openroad=${OPENROAD:-openroad}
laypnr=${LAYPNR:-laypnr}
sta=${STA:-sta}
python=${PYTHON:-python3}
checks=${VIEW_CHECKS:-signoff arcs pins}
pin_corners=${VIEW_PIN_CORNERS:-SS FF}
kit=$flow_home/platforms/asap7
kit_lefs="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lower() { tr '[:upper:]' '[:lower:]' <<< "$1"; }
wanted() { case " $checks " in *" $1 "*) return 0;; esac; return 1; }
with_top() { case " $levels " in *" duckweed_rs "*) return 0;; esac; return 1; }
ran=()
seq_dir=${VIEW_SEQ_DIR:?the copy of the sequential libraries, see tools/views.mk}
rm -rf "$work"
mkdir -p "$work"
status=0

# PLAIN SDC
if grep -l -E '^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::' "$views"/*/*.sdc; then
  echo "FAIL an SDC above still needs the sign-off helper"
  status=1
fi

# session TIMER LABEL CORNER VARIABLES...: one fresh timer session
session() {
  local timer=$1 label=$2 corner=$3
  shift 3
  env -u SCAN_ENABLE_FREE FLOW_HOME="$flow_home" VIEW_CORNER="$corner" VIEW_SEQ_DIR="$seq_dir" \
    VIEW_LIBS= VIEW_LEFS= VIEW_SPEF= VIEW_BLOCK_SPEFS= VIEW_REPORT="$work/$label.tsv" "$@" \
    "$timer" -exit -no_init -threads 2 flow/time_views.tcl > "$work/$label.log" 2>&1 \
    || { tail -3 "$work/$label.log"; echo "FAIL $label: the timer stopped, see $work/$label.log"; }
}

# VIEWS AGAINST SIGN-OFF
# Each level from its own folder alone, the top with the tile's Liberty and
# LEF from the tile's folder. The sessions run in OpenROAD, as sign-off's
# do: laypnr's timer put 18 ps on the tile's driven clock port where
# OpenROAD put 26, which the numbers in the SDC cannot follow.
if wanted signoff; then
  ran+=(signoff)
  results=()
  for level in $levels; do
    libs=()
    lefs=$kit_lefs
    if [ "$level" = duckweed_rs ]; then
      lefs="$lefs $views/rs_tile/rs_tile.lef"
    fi
    for mode in func shift; do
      for corner in SS FF; do
        [ "$level" = duckweed_rs ] && libs=(VIEW_LIBS="$views/rs_tile/rs_tile_$(lower $corner).lib")
        session "$openroad" "${level}_${mode}_$corner" "$corner" "${libs[@]}" VIEW_LEFS="$lefs" \
          VIEW_NETLISTS="$views/$level/$level.v" VIEW_TOP="$level" VIEW_SPEF="$views/$level/$level.spef" \
          VIEW_SDC="$views/$level/${level}_$(lower $corner).$mode.sdc" &
        results+=(--result "$level" "$mode" "$corner" "$work/${level}_${mode}_$corner.tsv")
      done
      wait
    done
  done
  "$python" scripts/views_agree.py signoff --signoff "$signoff" --bound 2 "${results[@]}" || status=1
fi

# TIMING VIEW AGAINST FLAT TIMING
# The top's Liberty in place of its netlist, against both levels' netlists
# with the handed SPEFs, which the Liberty views were written from. Each
# runs in laypnr, as the views were written, from the functional SDC of the
# corner without drivers, derates and uncertainty and with the test
# controls free. The crossings' bounds go too: set_max_delay
# -ignore_clock_latency leaves out the clock latency that a timing model's
# arcs hold, so the model would give the core reset's path into the fabric
# domain about 70 ps more slack than flat timing at SS.
if wanted arcs && with_top; then
  ran+=(arcs)
  "$python" scripts/model_wrapper.py "$views/duckweed_rs/duckweed_rs.v" --top duckweed_rs -o "$work/duckweed_rs_model.v" || status=1
  corners=()
  for corner in SS TT FF; do
    sdc=$work/arcs_$(lower $corner).sdc
    sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' -e '/^set_clock_uncertainty/d' \
      -e '/^set_max_delay .*-from \[get_clocks/d' -e '/^set_false_path -hold -from \[get_clocks/d' \
      "$views/duckweed_rs/duckweed_rs_$(lower $corner).func.sdc" > "$sdc"
    session "$laypnr" "flat_$corner" "$corner" SCAN_ENABLE_FREE=1 VIEW_PORTS=1 VIEW_SDC="$sdc" \
      VIEW_NETLISTS="$views/duckweed_rs/duckweed_rs.v $views/rs_tile/rs_tile.v" VIEW_TOP=duckweed_rs \
      VIEW_SPEF="$views/duckweed_rs/duckweed_rs.spef" VIEW_BLOCK_SPEFS="rs_tile $views/rs_tile/rs_tile.spef" &
    session "$laypnr" "model_$corner" "$corner" SCAN_ENABLE_FREE=1 VIEW_PORTS=1 VIEW_SDC="$sdc" \
      VIEW_LIBS="$views/duckweed_rs/duckweed_rs_$(lower $corner).lib" VIEW_NETLISTS="$work/duckweed_rs_model.v" \
      VIEW_TOP=duckweed_rs_model &
    wait
    corners+=(--corner "$corner" "$work/flat_$corner.tsv" "$work/model_$corner.tsv")
  done
  "$python" scripts/views_agree.py arcs --bound 5 "${corners[@]}" || status=1
fi

# TILE VIEW INSIDE THE TOP
# The top's netlist with the tile's Liberty against both levels' netlists
# with their handed SPEFs, in the functional mode with the derates, setup
# and hold slack at every pin of every tile instance. Both sides count port
# budgets by flat timing's rule (flow/flat_timing.tcl), from the top's own
# register nearest the mean clock arrival. The view side runs in OpenROAD,
# as sign-off does. The flat side runs in sta, since OpenROAD reads no SPEF
# into an instance of a hierarchy.
# Reconvergence pessimism removal is off on both sides. A Liberty model
# cannot hold the tile's own clock tree, so a path that leaves a tile and
# comes back into it gets credit for that shared tree only when the tile is
# flat (11 ps at SS on the grant broadcast of u_tile0 into itself). OpenSTA
# also gives a pin of a flat netlist the credit of its endpoint's worst
# path, which made pin slacks up to 49 ps better than the worst path
# through the pin.
if wanted pins && with_top; then
  ran+=(pins)
  common=(VIEW_SDC=constraints/duckweed_rs.func.sdc VIEW_OWN_REFERENCES=1 VIEW_NO_CRPR=1 VIEW_BLOCK_PINS=rs_tile
    VIEW_TOP=duckweed_rs VIEW_SPEF="$views/duckweed_rs/duckweed_rs.spef")
  corners=()
  for corner in $pin_corners; do
    session "$sta" "pins_flat_$corner" "$corner" "${common[@]}" VIEW_BLOCK_SPEFS="rs_tile $views/rs_tile/rs_tile.spef" \
      VIEW_NETLISTS="$views/duckweed_rs/duckweed_rs.v $views/rs_tile/rs_tile.v" &
    corners+=(--corner "$corner" "$work/pins_flat_$corner.tsv" "$work/pins_view_$corner.tsv")
  done
  wait
  for corner in $pin_corners; do
    session "$openroad" "pins_view_$corner" "$corner" "${common[@]}" VIEW_LIBS="$views/rs_tile/rs_tile_$(lower $corner).lib" \
      VIEW_LEFS="$kit_lefs $views/rs_tile/rs_tile.lef" VIEW_NETLISTS="$views/duckweed_rs/duckweed_rs.v" &
  done
  wait
  "$python" scripts/views_agree.py pins --bound 5 "${corners[@]}" || status=1
fi

# RUN AND LEFT OUT
echo "levels: $levels; comparisons run: ${ran[*]:-none} of: $checks"
if [ ${#ran[@]} -eq 0 ]; then
  echo "FAIL no comparison ran"
  status=1
fi
exit $status
