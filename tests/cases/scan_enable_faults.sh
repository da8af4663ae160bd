# deliberate test bug for the figures by stage: a copy of the top's stages whose final
# database has one repair buffer on the scan_en tree must fail the table
# usage, from the repository root: ROUTER=command sh tests/cases/scan_enable_faults.sh

set -u
router=${ROUTER:?ROUTER names the router command}
faults=$(realpath -m build/checks/scan_enable_faults)
results=$(realpath -m build/dss/results/asap7/dss/base)
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$faults" && mkdir -p "$faults/build/dss/results/asap7/dss/base" "$faults/build/dss_lane"
for input in "$results/6_final.odb" build/dss/synth.v build/dss_lane/abstract; do
  if [ ! -e "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done

# the stages as they are, but for the final database
for file in "$results"/*; do
  ln -s "$file" "$faults/build/dss/results/asap7/dss/base/"
done
rm "$faults/build/dss/results/asap7/dss/base/6_final.odb"
ln -s "$(realpath build/dss/synth.v)" "$faults/build/dss/synth.v"
ln -s "$(realpath build/dss_lane/abstract)" "$faults/build/dss_lane/abstract"
mkdir -p "$faults/build/dss/reports/asap7/dss/base"
for list in spares.tsv spares_place.tsv; do
  ln -s "$(realpath build/dss/reports/asap7/dss/base/$list)" "$faults/build/dss/reports/asap7/dss/base/$list"
done
FAULT_LIBS="$(ls $libs/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*.lib*)" FAULT_INPUT=$results/6_final.odb \
  FAULT_OUTPUT=$faults/build/dss/results/asap7/dss/base/6_final.odb \
  $router -no_init -exit tests/cases/scan_enable_fault.tcl > "$faults/fault.log" 2>&1
if ! grep -q "^fault:" "$faults/fault.log"; then
  echo "NOT CAUGHT: the fault could not be made ($faults/fault.log)"
  exit 1
fi

log=$faults/stage_figures.log
if BUILD=$faults/build ROUTER=$router THREADS=${THREADS:-2} scripts/stage_figures.sh dss "$faults/figures" > "$log" 2>&1; then
  echo "NOT CAUGHT repair_buffer: the figures passed ($log)"
  exit 1
elif line=$(grep -m 1 "^FAIL dss 6_final: 1 repair buffers on the scan_en tree" "$log"); then
  echo "caught repair_buffer: $line"
else
  echo "NOT CAUGHT repair_buffer: it failed otherwise ($log)"
  exit 1
fi
