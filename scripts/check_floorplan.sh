#!/bin/sh
# usage, from the repository root: scripts/check_floorplan.sh LEVEL [DEF [CONFIG]]
# The flow's own settings are read through its make variables, so that defaults
# and included files count as the flow sees them. FLOORPLAN_CHECK_DIR names the
# work folder, and CHECK_SPARES the level's spare list.
set -e

level=$1
def=${2:-build/$level/placed.def}
config=${3:-flow/$level/config.mk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${FLOORPLAN_CHECK_DIR:-build/checks/floorplan_$level}

if [ -z "$level" ]; then
  echo "usage: scripts/check_floorplan.sh LEVEL [DEF [CONFIG]]"
  exit 2
fi
for file in "$def" "$config"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $level: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# the top's flow reads the lane's abstract from where the Makefile points it
export LANE_VIEWS=${LANE_VIEWS:-$PWD/build/dss_lane/abstract}

if ! settings=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$(realpath "$config")" \
    WORK_HOME="$PWD/$work" print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
    print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y 2>&1); then
  echo "$settings"
  echo "FAIL $level: the flow's settings could not be read from $config"
  exit 1
fi
setting() {
  printf '%s\n' "$settings" | sed -n "s/^$1: *//p"
}

export CHECK_LEVEL="$level"
export CHECK_DEF="$def"
export CHECK_CONFIG="$config"
export CHECK_LEFS="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
export CHECK_MAX_ROUTING_LAYER="$(setting MAX_ROUTING_LAYER)"
export CHECK_HALO_X="$(setting MACRO_ROWS_HALO_X)"
export CHECK_HALO_Y="$(setting MACRO_ROWS_HALO_Y)"
export CHECK_SPARES="${CHECK_SPARES:-build/$level/reports/asap7/$level/base/spares.tsv}"
[ -f "$CHECK_SPARES" ] || { echo "FAIL $level: $CHECK_SPARES is missing"; exit 1; }

exec openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl
