#!/usr/bin/env bash
# Takes the reset off the write response valid in a copy of the RTL and expects the reset check
# to fail, because s_axi_bvalid then stays unknown until the first write is answered.
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp -r rtl "$work/rtl"
pattern="^      s_axi_bvalid   <= 1'b0;$"
if [ "$(grep -c "$pattern" "$work/rtl/axi_regs.sv")" -ne 1 ]; then
  echo "reset_x_fails: the reset of s_axi_bvalid is not where it was expected in rtl/axi_regs.sv"
  exit 1
fi
sed -i "/$pattern/d" "$work/rtl/axi_regs.sv"

status=0
make --no-print-directory -s -f tools/checks.mk check-reset-x RESET_RTL="$work/rtl/*.sv" \
  CHECK_DIR="$work/out" > "$work/check.log" 2>&1 || status=$?
grep -E "^(FAIL|reset x:)" "$work/check.log" | head -4

if [ "$status" -eq 0 ] || ! grep -q "^FAIL s_axi_bvalid is unknown" "$work/check.log"; then
  echo "reset_x_fails: the check passed RTL without the reset of s_axi_bvalid (exit $status)"
  exit 1
fi
echo "reset_x_fails: the check failed the unreset flip-flop as it should"
