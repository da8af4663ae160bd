#!/bin/sh
# the factor bank check on a copy of the RTL whose frames release their bank when pass A starts,
# which lets a map write a bank that its frame's pass B still reads; the check must fail
set -u
build=${BUILD:-build}/checks/factor_bank_fault
rm -rf "$build" && mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"
sed -i 's/else if (start_due \&\& next_pass) begin/else if (start_due \&\& !next_pass) begin/' "$build/rtl/dss_tile_buffer_sequencer.sv"
if ! grep -q 'start_due && !next_pass' "$build/rtl/dss_tile_buffer_sequencer.sv"; then
  echo "FAIL the fault could not be planted"; exit 1
fi
make --no-print-directory FACTOR_BANK_DIR="$build" FACTOR_BANK_RTL="$build/rtl/dss_pkg.sv $(ls $build/rtl/*.sv | grep -v dss_pkg | tr "\n" " ")" \
  factor-bank-check > "$build/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'read of bank .* while a map writes it' "$build"/*.log; then
  echo "caught: $(grep -h -m1 "read of bank" "$build"/*.log | head -1)"
  exit 0
fi
echo "NOT CAUGHT: an early bank release passed the factor bank check"
tail -5 "$build/check.log"
exit 1
