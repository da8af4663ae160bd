#!/bin/sh
# the shot copy check on a copy of the RTL whose copied shots run one cycle short; the check must
# fail
set -u
build=${BUILD:-build}/checks/shot_copy_fault
rm -rf "$build" && mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"
sed -i "s/        shot_left <= 8'd255;/        shot_left <= 8'd254;/" "$build/rtl/dss_tile_buffer_sequencer.sv"
if ! grep -q "shot_left <= 8'd254;" "$build/rtl/dss_tile_buffer_sequencer.sv"; then
  echo "FAIL the fault could not be planted"; exit 1
fi
make --no-print-directory SHOT_COPY_DIR="$build" \
  SHOT_COPY_RTL="$build/rtl/dss_pkg.sv $(ls $build/rtl/*.sv | grep -v dss_pkg | tr "\n" " ")" \
  shot-copy-check > "$build/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'the copy starts a shot' "$build"/*.log; then
  echo "caught: $(grep -h -m1 'the copy starts a shot' "$build"/*.log | head -1)"
  exit 0
fi
echo "NOT CAUGHT: a shot copy one cycle short passed the shot copy check"
tail -5 "$build/check.log"
exit 1
