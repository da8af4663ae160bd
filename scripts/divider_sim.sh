#!/bin/sh
# usage, from the repository root:
#   scripts/divider_sim.sh                                   RTL
#   scripts/divider_sim.sh netlist [TOP [LANE]]              top netlist (default build/dss/synth.v)
#                                                            with the lane's netlist, else its RTL
# runs go into DIVIDER_SIM_DIR and the benches come from TESTBENCH_DIR
set -e

mode=${1:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${DIVIDER_SIM_DIR:-build/checks/divider_sim}/$mode${2:+_$(basename "$(dirname "$2")")}
testbench=${TESTBENCH_DIR:-tb}
seed=${SEED:-1}
rm -rf "$work"
mkdir -p "$work"

rtl_except_top=$(ls rtl/*.sv | grep -v -e '^rtl/dss_pkg.sv$' -e '^rtl/dss.sv$')
case $mode in
rtl)
  sources="rtl/dss_pkg.sv $rtl_except_top rtl/dss.sv"
  cells=$testbench/cells/icg_model.v
  defines=
  ;;
netlist)
  top=${2:-build/dss/synth.v}
  lane=${3:-build/dss_lane/synth.v}
  if [ ! -f "$top" ]; then
    echo "DIVIDER FAIL: $top is missing"
    exit 1
  fi
  if [ -f "$lane" ]; then
    sources="$top $lane"
  else
    echo "no lane netlist at $lane: the lanes run as RTL"
    sources="rtl/dss_pkg.sv $rtl_except_top $top"
  fi
  defines=-DDSS_NETLIST

  # the kit's combinational models, its flop re-implementation and our own
  # sequential models, in every drive that repair may size them to, copied for
  # each threshold voltage the netlists use
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$work/cells"
  cat "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$kit"/dff.v "$kit"/empty.v "$testbench"/cells/icg_model.v > "$work/cells/regular.v"
  cat >> "$work/cells/regular.v" <<'EOF'
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK, input RESETN, input SETN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= !D;
endmodule
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q = D;
endmodule
module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q = D;
endmodule
module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q = D;
endmodule
EOF
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$work/cells/regular.v" > "$work/cells/$vt.v"
  done
  cells="$work/cells/regular.v $work/cells/L.v $work/cells/SL.v"
  ;;
*)
  echo "usage: scripts/divider_sim.sh [rtl | netlist [TOP [LANE]]]"
  exit 2
  ;;
esac

# unoptimized C++ builds a netlist in a quarter of the time, and the run stays short
if ! verilator --binary --timing -j 4 --top-module dss_divider_tb -Mdir "$work/obj" -o divider_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    $defines $sources macros/*.v $cells "$testbench"/dss_divider_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "DIVIDER FAIL: the bench did not build ($work/build.log)"
  exit 1
fi

# the memory models report a word read and written in one cycle, which the random
# state shifted in during scan brings about; the bench judges the divided clocks alone
status=0
"$work/obj/divider_tb" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+1000000 \
  > "$work/run.log" 2>&1 || status=$?
collisions=$(grep -c 'read and written' "$work/run.log" || true)
if [ "$collisions" -gt 0 ]; then
  echo "$collisions memory reports of a word read and written in one cycle, see $work/run.log"
fi
grep -v -e '^- ' -e 'read and written' -e '^-Info' "$work/run.log" | tail -25
if [ $status -ne 0 ] || grep -q 'DIVIDER FAIL' "$work/run.log" || ! grep -q '^DIVIDER PASS' "$work/run.log"; then
  echo "DIVIDER FAIL: $mode ($work/run.log)"
  exit 1
fi
