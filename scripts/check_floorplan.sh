#!/usr/bin/env bash
set -eu
level=$1
def=$2
shift 2
lef=$FLOW_HOME/platforms/asap7/lef
export CHECK_LEVEL=$level
export CHECK_DEF=$def
export CHECK_CONFIG=flow/$level/config.mk
export CHECK_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $*"
test -f "$def"
openroad -exit -no_init "$(dirname "$0")/check_floorplan.tcl" 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'
exit "${PIPESTATUS[0]}"
