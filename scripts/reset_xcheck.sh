#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RESET_XCHECK_RTL:-rtl}
out=${RESET_XCHECK_OUT:-build/reset_xcheck}
mkdir -p "$out"

# COMPILE
if ! iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb "$rtl_dir"/*.sv rtl/models/*.sv \
    tests/cases/reset_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -20
  echo "reset_xcheck: FAIL iverilog cannot compile $rtl_dir (log in $out/compile.log)"
  exit 1
fi

# BAD INPUT
# Reset pulses that end before the first clock edge never reach the synchronizers, so the
# outputs stay unknown and the bench must report it.
timeout 300 vvp -n "$out/reset_xcheck.vvp" +glitch > "$out/glitch.log" 2>&1 || true
if ! grep -q '^RESET XCHECK FAIL' "$out/glitch.log"; then
  tail -5 "$out/glitch.log"
  echo "reset_xcheck: FAIL the bench passed a reset that no clock edge sampled (log in $out/glitch.log)"
  exit 1
fi
echo "reset_xcheck: glitch reset caught as expected ($(grep -c 'is [xz]' "$out/glitch.log") unknown samples listed)"

# MINIMUM-LENGTH RESETS
timeout 300 vvp -n "$out/reset_xcheck.vvp" > "$out/reset.log" 2>&1 || true
grep '^reset_xcheck' "$out/reset.log" || true
if ! grep -qx 'RESET XCHECK PASS' "$out/reset.log"; then
  grep '^RESET XCHECK' "$out/reset.log" || tail -5 "$out/reset.log"
  echo "reset_xcheck: FAIL (log in $out/reset.log)"
  exit 1
fi
echo "reset_xcheck: PASS no unknown control output after minimum-length resets and traffic"
