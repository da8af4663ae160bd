# deliberate test bug for the coupled repair stage: the lane's database before the repair with
# the wires of one dont_touch net (a spare tie net) removed, so that the stage's detailed route
# wires it anew, which the stage must refuse
# usage, from the repository root, after make route-lane: make coupled-repair-faults

build=${BUILD:-build}
router=${ROUTER:?ROUTER names the router command}
threads=${THREADS:-4}
results=$(realpath "$build/dss_lane/results/asap7/dss_lane/base")
parasitics=$(realpath "$build/dss_lane/coupled")
faults=$(realpath -m "$build/checks/faults/coupled_repair")
constraints=$(realpath constraints/dss_lane.func.sdc)
script=$(realpath flow/coupled_repair.tcl)

for file in "$results/5_route_eco.odb" "$parasitics/dss_lane_1.doubled.spef" "$parasitics/dss_lane_1.uncoupled.spef"; do
  if [ ! -s "$file" ]; then
    echo "NOT CAUGHT: $file is missing, so the lane's coupled repair has not run"
    exit 1
  fi
done
rm -rf "$faults"
mkdir -p "$faults"

cat > "$faults/unwire.tcl" <<'TCL'
read_db $::env(FAULT_INPUT)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "fault: wires of [$net getName] removed"
    break
  }
}
write_db $::env(FAULT_OUTPUT)
TCL
( cd "$faults" && FAULT_INPUT=$results/5_route_eco.odb FAULT_OUTPUT=$faults/unwired.odb \
    $router -no_init -threads "$threads" -exit unwire.tcl > unwire.log 2>&1 )
grep '^fault:' "$faults/unwire.log" || { echo "NOT CAUGHT: no dont_touch net with wires ($faults/unwire.log)"; exit 1; }

( cd "$faults" && REPAIR_INPUT=$faults/unwired.odb REPAIR_OUTPUT=$faults/repaired.odb \
    REPAIR_SDC=$constraints REPAIR_SLOW_SPEF=$parasitics/dss_lane_1.doubled.spef \
    REPAIR_FAST_SPEF=$parasitics/dss_lane_1.uncoupled.spef REPAIR_SETUP_MARGIN=10 REPAIR_HOLD_MARGIN=8 \
    REPAIR_DRC=$faults/drc.rpt REPAIR_LAYERS=M2-M6 \
    $router -no_init -threads "$threads" -exit "$script" > repair.log 2>&1 )
status=$?
if [ $status -eq 0 ] || [ -e "$faults/repaired.odb" ]; then
  echo "NOT CAUGHT dont_touch net rerouted: the stage passed ($faults/repair.log)"
  exit 1
fi
if line=$(grep -m 1 -F 'dont_touch nets rerouted' "$faults/repair.log"); then
  echo "caught dont_touch net rerouted: $line"
else
  echo "NOT CAUGHT dont_touch net rerouted: the stage failed without naming it ($faults/repair.log)"
  exit 1
fi
