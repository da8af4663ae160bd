#!/bin/bash
# usage: scripts/eco_patch_proof.sh BEHAVIOUR CELLS FOLDER
# proves the patch netlist of spare kinds equal to its behavioural module by SAT on a miter
set -u
behaviour=$1
cells=$2
folder=$3
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$folder"
libs=""
for family in AO OA SIMPLE INVBUF; do
  file=$(ls "$kit"/asap7sc7p5t_${family}_RVT_SS_nldm_2*.lib* 2>/dev/null | head -1)
  [ -n "$file" ] || { echo "FAIL no $family library"; exit 1; }
  zcat -f "$file" > "$folder/$family.lib"
  libs="$libs $folder/$family.lib"
done
top=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$behaviour" | head -1)
gates=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$cells" | head -1)
[ -n "$top" ] && [ -n "$gates" ] || { echo "FAIL no module in $behaviour or $cells"; exit 1; }

cat > "$folder/proof.ys" <<SCRIPT
read_slang $behaviour
read_liberty -ignore_miss_func$libs
read_verilog $cells
proc
miter -equiv -flatten -make_assert $top $gates miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -show-ports miter
SCRIPT
yosys -q -l "$folder/proof.log" -s "$folder/proof.ys" > /dev/null 2>&1
if grep -q "SAT proof finished - no model found: SUCCESS" "$folder/proof.log"; then
  echo "PASS $gates equals $top"
elif grep -q "SAT proof finished - model found: FAIL" "$folder/proof.log"; then
  echo "FAIL $gates differs from $top"
  grep -A40 "Setting up SAT problem" "$folder/proof.log" | grep -E "\\\\in_|\\\\gold_|\\\\gate_" | head -20
  exit 1
else
  echo "FAIL the proof did not finish ($folder/proof.log)"
  tail -5 "$folder/proof.log"
  exit 1
fi
