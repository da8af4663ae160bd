#!/bin/sh
# the underrun check on a copy of the RTL whose next pass is never held behind a pass that may
# still land after its shot starts, so that a late pass's successor underruns as well; the check
# must fail
set -u
build=${BUILD:-build}/checks/underrun_skip_fault
rm -rf "$build" && mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"
sed -i 's/^                   && !landing_hold;/;/' "$build/rtl/dss_tile_buffer_sequencer.sv"
if grep -q '&& !landing_hold' "$build/rtl/dss_tile_buffer_sequencer.sv"; then
  echo "FAIL the fault could not be planted"; exit 1
fi
make --no-print-directory UNDERRUN_CHECK_DIR="$build" \
  UNDERRUN_CHECK_RTL="$build/rtl/dss_pkg.sv $(ls $build/rtl/*.sv | grep -v dss_pkg | tr "\n" " ")" \
  underrun-skip-check > "$build/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'was started rather than skipped' "$build"/*.log; then
  echo "caught: $(grep -h -m1 'was started rather than skipped' "$build"/*.log | head -1)"
  exit 0
fi
echo "NOT CAUGHT: a pass started behind a late pass passed the underrun check"
tail -5 "$build/check.log"
exit 1
