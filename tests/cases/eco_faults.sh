# deliberate test bugs for the ECO's own steps: each case must be refused
#   wrong_gate      the patch netlist with one XOR input moved, against its behaviour
#   changed_base    a base DEF one byte off release 2.0's digest
#   moved_stamp     a top base stamp that differs from the one kept at the base check
#   swapped_netlist the ECO top netlist with two patch inputs swapped, against the resynthesized RTL
# usage, from the repository root, after make equiv-eco-top: sh tests/cases/eco_faults.sh
build=${BUILD:-build}
faults=$build/checks/eco_faults
missed=0
rm -rf "$faults"
mkdir -p "$faults"

refused() {
  echo "caught $1: $2"
}
missed_case() {
  echo "NOT CAUGHT $1: $2"
  missed=$((missed + 1))
}

# wrong_gate
sed 's/\.A(ring_cuts_n\[2\]), \.B(carry_2)/.A(ring_cuts_n[2]), .B(carry_1)/' eco/ring_cuts_patch.v > $faults/wrong_gate.v
if cmp -s $faults/wrong_gate.v eco/ring_cuts_patch.v; then
  missed_case wrong_gate "the edit changed nothing"
elif scripts/eco_patch_proof.sh eco/ring_cuts_patch.sv $faults/wrong_gate.v $faults/wrong_gate > $faults/wrong_gate.log 2>&1; then
  missed_case wrong_gate "the proof passed"
elif line=$(grep -m 1 '^FAIL ring_cuts_patch_cells differs' $faults/wrong_gate.log); then
  refused wrong_gate "$line"
else
  missed_case wrong_gate "refused for another reason ($faults/wrong_gate.log)"
fi

# changed_base
mkdir -p $faults/base/dss_lane $faults/base/dss
cp $build/dss_lane/final.def $faults/base/dss_lane/final.def
sed '1s/$/ /' $build/dss/final.def > $faults/base/dss/final.def
if (cd $faults/base && sha256sum --strict -c "$OLDPWD/eco/base_digests.txt") > $faults/changed_base.log 2>&1; then
  missed_case changed_base "the digests matched"
elif line=$(grep -m 1 'dss/final.def: FAILED' $faults/changed_base.log); then
  refused changed_base "$line"
else
  missed_case changed_base "refused for another reason ($faults/changed_base.log)"
fi

# moved_stamp
mkdir -p $faults/stamps/eco/base_stamps $faults/stamps/dss/stamps
for stage in synth place cts route eco coupled final; do
  cp $build/dss/stamps/$stage $faults/stamps/dss/stamps/$stage
  cp $build/eco/base_stamps/$stage $faults/stamps/eco/base_stamps/$stage
done
echo 0000 > $faults/stamps/dss/stamps/place
if make --no-print-directory eco-base-unchanged BUILD=$faults/stamps > $faults/moved_stamp.log 2>&1; then
  missed_case moved_stamp "the stamps were taken as unchanged"
elif line=$(grep -m 1 "FAIL the top's base stage place changed" $faults/moved_stamp.log); then
  refused moved_stamp "$line"
else
  missed_case moved_stamp "refused for another reason ($faults/moved_stamp.log)"
fi

# swapped_netlist
netlist=$build/dss_eco/results/asap7/dss/base/6_final.v
used=$build/dss_eco/reports/asap7/dss/base/used_spares.tsv
xors=$(awk -F'\t' '$2 == "xor2" { print $1 }' $used | head -2)
first=$(for xor in $xors; do grep -o "$xor (\.A([^)]*)" $netlist; done | head -1 | sed 's/.*\.A(\(.*\))/\1/')
second=$(for xor in $xors; do grep -o "$xor (\.A([^)]*)" $netlist; done | sed -n 2p | sed 's/.*\.A(\(.*\))/\1/')
if [ -z "$first" ] || [ -z "$second" ]; then
  missed_case swapped_netlist "no two spare XOR inputs found in $netlist"
else
  awk -v first="$first" -v second="$second" '
    /_xor2_0 \(\.A\(/ && !done && index($0, ".A(" first ")") { sub("\\.A\\(" first "\\)", ".A(" second ")"); done = 1 }
    { print }' $netlist > $faults/swapped_netlist.v
  if cmp -s $faults/swapped_netlist.v $netlist; then
    missed_case swapped_netlist "the edit changed nothing"
  elif make --no-print-directory eco-equiv-netlist ECO_EQUIV_NETLIST=$faults/swapped_netlist.v ECO_EQUIV_FOLDER=equiv_fault \
      > $faults/swapped_netlist.log 2>&1; then
    missed_case swapped_netlist "the equivalence passed"
  elif line=$(grep -m 1 'Verdict: NOT-EQUIVALENT' $faults/swapped_netlist.log); then
    refused swapped_netlist "$(echo "$line" | sed 's/.*Verdict/Verdict/' | cut -c1-80)"
  else
    missed_case swapped_netlist "refused for another reason ($faults/swapped_netlist.log)"
  fi
fi

if [ $missed -ne 0 ]; then
  echo "FAIL $missed ECO fault cases not caught"
  exit 1
fi
echo "PASS every ECO fault case caught"
