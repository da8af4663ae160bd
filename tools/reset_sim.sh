#!/bin/sh
# usage, from the repository root:
#   tools/reset_sim.sh [--replace FILE=COPY ...]                      RTL
#   tools/reset_sim.sh netlist [TOP [LANE]] [--replace FILE=COPY ...] top netlist (default
#                                                                     build/dss/synth.v) with the
#                                                                     lane's netlist, else its RTL
# Poppy simulates in four states from X; the kit's own cell models run with
# -nospecify, as Poppy reads their UDPs. Runs go into RESET_SIM_DIR and the bench
# comes from TESTBENCH_DIR.
set -e

mode=rtl
if [ "$1" = rtl ] || [ "$1" = netlist ]; then
  mode=$1
  shift
fi
top=build/dss/synth.v
lane=build/dss_lane/synth.v
if [ "$mode" = netlist ]; then
  case $1 in --*|"") ;; *) top=$1; shift ;; esac
  case $1 in --*|"") ;; *) lane=$1; shift ;; esac
fi
replacements=
while [ $# -gt 0 ]; do
  case $1 in
  --replace) replacements="$replacements $2"; shift 2 ;;
  *) echo "usage: tools/reset_sim.sh [rtl | netlist [TOP [LANE]]] [--replace FILE=COPY ...]"; exit 2 ;;
  esac
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${RESET_SIM_DIR:-build/checks/reset_sim}/$mode${replacements:+_replaced}
testbench=${TESTBENCH_DIR:-tb}
seed=${SEED:-1}
rm -rf "$work"
mkdir -p "$work"

rtl_except_top=$(ls rtl/*.sv | grep -v -e '^rtl/dss_pkg.sv$' -e '^rtl/dss.sv$')
if [ "$mode" = rtl ]; then
  sources="rtl/dss_pkg.sv $rtl_except_top rtl/dss.sv"
else
  if [ ! -f "$top" ]; then
    echo "RESET FAIL: $top is missing"
    exit 1
  fi
  if [ -f "$lane" ]; then
    sources="$top $lane"
  else
    echo "no lane netlist at $lane: the lanes run as RTL"
    sources="rtl/dss_pkg.sv $rtl_except_top $top"
  fi
fi
for replacement in $replacements; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  if ! printf '%s\n' $sources | grep -qx "$original" || [ ! -f "$copy" ]; then
    echo "RESET FAIL: cannot replace $original by $copy"
    exit 1
  fi
  sources=$(printf '%s\n' $sources | sed "s|^$original\$|$copy|")
  echo "$original replaced by $copy"
done

# the kit's cell models for each threshold voltage, all from its RVT text, and
# the platform's empty modules of the physical cells
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"
cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v > "$work/cells/R.v"
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$work/cells/R.v" > "$work/cells/$vt.v"
done

printf '%s\n' $sources macros/*.v "$testbench"/dss_reset_tb.sv > "$work/files.f"
status=0
poppy sim -f "$work/files.f" -v "$work/cells/R.v" -v "$work/cells/L.v" -v "$work/cells/SL.v" \
  --top dss_reset_tb --seed "$seed" -nospecify --threads 4 --build-threads 4 \
  > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" | tail -25
if [ $status -ne 0 ] || grep -q 'RESET FAIL' "$work/run.log" || ! grep -q '^RESET PASS' "$work/run.log"; then
  echo "RESET FAIL: $mode ($work/run.log)"
  exit 1
fi
