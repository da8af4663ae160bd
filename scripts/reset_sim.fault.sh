# deliberate test bug: a copy of the configuration transfer whose loaded flag
# keeps no reset, so tile_ready and dens_ready stay unknown after reset and the
# four-state reset simulation must fail on them
# usage, from the repository root: sh scripts/reset_sim.fault.sh

faults=build/checks/faults
copy=$faults/dss_config_transfer.sv
mkdir -p $faults
{
  echo "// deliberate test bug: cfg_loaded is not cleared by the core reset"
  sed '/^      cfg_loaded <= 1.b0;$/d' rtl/dss_config_transfer.sv
} > $copy
if tail -n +2 $copy | cmp -s - rtl/dss_config_transfer.sv; then
  echo "NOT CAUGHT reset fault: the patch changed nothing"
  exit 1
fi

log=$faults/reset_sim.log
if tools/reset_sim.sh --replace rtl/dss_config_transfer.sv=$copy > $log 2>&1; then
  echo "NOT CAUGHT reset fault: the simulation passed ($log)"
  exit 1
fi
if ! line=$(grep -m 1 '^tile_ready unknown' $log); then
  echo "NOT CAUGHT reset fault: the simulation failed, but not on tile_ready ($log)"
  exit 1
fi
echo "caught reset fault: $line"
