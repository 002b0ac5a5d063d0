#!/bin/bash
# 30 kHz drain-to-egress latency in a Verilator simulation of the RTL
# Usage: run.sh [work folder] [RTL folder]. A copy of rtl/ whose combiner delays the 30 kHz samples by one
# sample period fails it at 12.5 to 13 quarter cycles.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/latency}")
rtl_dir=$(realpath "${2:-$root/rtl}")
cd "$root"

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "LATENCY FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"

# Both copies start from zero, so that they stay equal until the bin is changed.
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl_dir")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 -O3 -CFLAGS -O2 -j 4 \
  --top-module latency_tb -Mdir "$work/obj" -o "$work/latency_sim" \
  $files tb/models/asap7_cells.sv tb/models/sram_models.sv tests/latency/latency_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "LATENCY FAIL: Verilator build failed"; exit 1; }

timeout 600 "$work/latency_sim" | tee "$work/sim.log"
grep -q "^LATENCY PASS" "$work/sim.log"
