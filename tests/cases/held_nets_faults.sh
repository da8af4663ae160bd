# deliberate test bugs for the top's held-net step (flow/dss/held_nets.tcl), each run in a
# router session of its own: the lane's clock-tree database, which holds no held net; the
# top's, with spine_0_root_y cut from its loads, which leaves that net unwired; and the
# top's, with a VDD wire over a lane clock pin, which gives the held routes a violation; and the
# top's, with a buffer planted beside a synchronizer's flops and a run of 1000 um asked for, which no place gives
# usage, from the repository root, after make route-top:
#   ROUTER=command ROUTER_HOOKS=file sh tests/cases/held_nets_faults.sh [CASE ...]
# cases: no_held unwired short_run violation (all by default); the last takes about two minutes

set -u
router=${ROUTER:?ROUTER names the router command}
hooks=$(realpath "${ROUTER_HOOKS:?ROUTER_HOOKS names the file of router settings}")
cases=${*:-"no_held unwired short_run violation"}
faults=$(realpath -m build/checks/held_nets_faults)
top=$(realpath -m build/dss/results/asap7/dss/base/4_cts.odb)
lane=$(realpath -m build/dss_lane/results/asap7/dss_lane/base/4_cts.odb)
views=$(realpath -m build/dss_lane/abstract/dss_lane_slow.lib)
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
config=flow/dss/config.mk
rm -rf "$faults" && mkdir -p "$faults"
missed=0

for input in "$top" "$lane" "$views" "$hooks"; do
  if [ ! -e "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done

# the step's settings as the top's flow gives them
setting() {
  value=$(sed -n "s/^export $1 = //p" $config)
  if [ -z "$value" ]; then
    echo "NOT CAUGHT: $config sets no $1" >&2
    exit 1
  fi
  echo "$value"
}
held_layers=$(setting HELD_LAYERS) || exit 1
clearance=$(setting HELD_LANE_CLEARANCE) || exit 1
shield_net=$(setting SHIELD_NET) || exit 1
shield_length=$(setting SHIELD_MIN_LENGTH) || exit 1
edge_clearance=$(setting HELD_EDGE_CLEARANCE) || exit 1
min_run=$(setting HELD_MIN_RUN) || exit 1
async_min_run=$(setting HELD_ASYNC_MIN_RUN) || exit 1
cell_libs="$(ls $libs/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*.lib* | tr '\n' ' ')"
macro_libs="$libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib"

# $1 case, $2 database, $3 libraries, $4 the line that the step must stop with, $5 the run
# that short held nets, those into reset pins too, are given, if not the flow's
expect_stop() {
  name=$1
  log=$faults/$name.log
  mkdir -p "$faults/$name"
  if FAULT=$name FAULT_DATABASE=$2 FAULT_LIBS="$3" FLOW_DIR=$(realpath flow) REPORTS_DIR=$faults/$name \
    HELD_LAYERS=$held_layers HELD_LANE_CLEARANCE=$clearance SHIELD_NET=$shield_net \
    HELD_EDGE_CLEARANCE=$edge_clearance HELD_MIN_RUN=${5:-$min_run} HELD_ASYNC_MIN_RUN=${5:-$async_min_run} \
    SHIELD_MIN_LENGTH=$shield_length ROUTER_HOOKS=$hooks \
    $router -no_init -threads ${THREADS:-4} -exit tests/cases/held_nets_fault.tcl > "$log" 2>&1; then
    echo "NOT CAUGHT $name: the step passed ($log)"
    missed=$((missed + 1))
  elif grep -q "^FAIL" "$log"; then
    echo "NOT CAUGHT $name: the fault could not be made ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -e "$4" "$log"); then
    echo "caught $name: $line"
  else
    echo "NOT CAUGHT $name: it stopped without '$4' ($log)"
    missed=$((missed + 1))
  fi
}

for case in $cases; do
  case $case in
  no_held)
    expect_stop no_held "$lane" "$cell_libs $libs/fakeregfile_128x64.lib" "FLW-0960.*held nets: 0 spine nets"
    ;;
  unwired)
    expect_stop unwired "$top" "$cell_libs $macro_libs $views" "FLW-0963.*spine_0_root_y has no wire"
    ;;
  short_run)
    expect_stop short_run "$top" "$cell_libs $macro_libs $views" "FLW-0969.*could not be given a run of 1000 um" 1000
    ;;
  violation)
    expect_stop violation "$top" "$cell_libs $macro_libs $views" "FLW-0961.*router violations in their own routes"
    ;;
  *)
    echo "NOT CAUGHT: no case $case"
    missed=$((missed + 1))
    ;;
  esac
done
exit $((missed > 0))
