#!/bin/sh
# Ingress unit bench: generate the command script, build with Verilator, run.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/e2/unit_ingress}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/gen_packets.py" --seed "$seed" --output "$work/script.txt"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ingress --Mdir "$work/obj" -o tb_ingress \
  "$root/rtl/saturating_counter.sv" "$root/rtl/ingress_parser.sv" "$root/rtl/bfp_expand.sv" \
  "$root/rtl/grid_fill.sv" "$here/tb_ingress.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "FAIL: build"
  exit 1
}

"$work/obj/tb_ingress" +script="$work/script.txt" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
