#!/usr/bin/env bash
# Build and run the ifft_engine unit test for both transform sizes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ifft_engine}
here=$root/tests/unit/ifft_engine
mkdir -p "$build"

sources=(
  "$here/ifft_engine_tb.sv"
  "$root/rtl/ifft_engine.sv"
  "$root/rtl/twiddle_port.sv"
  "$root/rtl/butterfly.sv"
  "$root/rtl/complex_multiplier.sv"
  "$root/rtl/prefix_adder.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/cdc_sync.sv"
  "$root/tb/models/sram_models.sv"
  "$root/tb/models/asap7_cells.sv"
)

status=0
for points in 1024 512; do
  cases=$build/cases$points
  python3 "$here/golden.py" --points "$points" --out "$cases"

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ifft_engine_tb -GPOINTS=$points -GCASE_DIR="\"$cases\"" \
    -Mdir "$build/obj$points" -o ifft_engine_tb "${sources[@]}" > "$build/build$points.log" 2>&1 \
    || { echo "FAIL POINTS=$points: build, see $build/build$points.log"; status=1; continue; }

  if timeout 120 "$build/obj$points/ifft_engine_tb" > "$build/run$points.log" 2>&1 \
      && grep -q "^PASS POINTS=$points" "$build/run$points.log"; then
    grep -E '^(case|PASS)' "$build/run$points.log"
  else
    grep -E 'ERROR|FAIL|case' "$build/run$points.log" | head -20 || true
    echo "FAIL POINTS=$points"
    status=1
  fi
done

exit $status
