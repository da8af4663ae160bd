#!/bin/sh
# usage: planted_fault.sh TARGET PREFIX SED GONE CAUGHT
# runs the bound check TARGET on a copy of the RTL whose read sequencer has SED applied, after
# which GONE must be missing from it; the check must fail with a line that holds CAUGHT.
# PREFIX names the target's folder and RTL variables (PREFIX_DIR, PREFIX_RTL).
set -u
target=$1 prefix=$2 edit=$3 gone=$4 caught=$5
build=${BUILD:-build}/checks/$target-fault
rm -rf "$build" && mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"
sed -i "$edit" "$build/rtl/dss_tile_buffer_sequencer.sv"
if grep -qF "$gone" "$build/rtl/dss_tile_buffer_sequencer.sv"; then
  echo "FAIL the fault could not be planted"; exit 1
fi
make --no-print-directory "${prefix}_DIR=$build" \
  "${prefix}_RTL=$build/rtl/dss_pkg.sv $(ls $build/rtl/*.sv | grep -v dss_pkg | tr "\n" " ")" \
  "$target" > "$build/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -qF "$caught" "$build"/*.log; then
  echo "caught: $(grep -hF -m1 "$caught" "$build"/*.log | head -1)"
  exit 0
fi
echo "NOT CAUGHT: $target passed on the planted fault"
tail -5 "$build/check.log"
exit 1
