#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/reset_xcheck}

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_xcheck: $tool not found" >&2
    exit 1
  fi
done
if [ ! -f "$rtl/thyme_fbc.sv" ] || [ ! -f "$rtl/fbc_pkg.sv" ]; then
  echo "reset_xcheck: no thyme_fbc.sv or fbc_pkg.sv in $rtl" >&2
  exit 1
fi

mkdir -p "$out"
sources=("$rtl/fbc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = fbc_pkg.sv ] || sources+=("$file")
done

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb -I "$rtl" \
  "${sources[@]}" "$root"/sram/*.v "$root"/tb/cells/*.v "$root/tb/reset_xcheck_tb.sv"

timeout 600 vvp -n "$out/reset_xcheck.vvp" | tee "$out/reset_xcheck.log"
if grep -q "XCHECK FAIL" "$out/reset_xcheck.log" || ! grep -qx "XCHECK PASS" "$out/reset_xcheck.log"; then
  exit 1
fi
