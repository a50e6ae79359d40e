#!/usr/bin/env bash
# Takes the reset off the lane FIFO's credit register in a copy of the derivative's RTL and
# expects the reset check to fail, because the top level's credit count and with it smp_ready
# then turn unknown once the first segment reaches a lane.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${1:-build/x4/src/rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r "$rtl" "$work/rtl"
pattern="^      credit       <= 1'b0;$"
if [ "$(grep -c "$pattern" "$work/rtl/lane_fifo.sv")" -ne 1 ]; then
  echo "x4_reset_x_fails: the reset of the credit register is not where it was expected in $rtl/lane_fifo.sv"
  exit 1
fi
sed -i "/$pattern/d" "$work/rtl/lane_fifo.sv"

status=0
make --no-print-directory -s x4-check-reset-x X4_RESET_RTL="$work/rtl/*.sv" X4_CHECK_DIR="$work/out" \
  > "$work/check.log" 2>&1 || status=$?
grep -E "^(FAIL|reset x:)" "$work/check.log" | head -4

if [ "$status" -eq 0 ] || ! grep -q "^FAIL smp_ready is unknown" "$work/check.log"; then
  echo "x4_reset_x_fails: the check passed RTL without the reset of the lane's credit register (exit $status)"
  exit 1
fi
echo "x4_reset_x_fails: the check failed the unreset credit register as it should"
