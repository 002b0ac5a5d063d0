#!/bin/bash
# Long run: one whole frame and the start of the next, against the frame case of the model
set -o pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=${NETLIST:+$(realpath -m "$NETLIST")}
if [ -n "$NETLIST" ]; then
  OUT=${OUT:-$ROOT/build/long_netlist}
else
  OUT=${OUT:-$ROOT/build/long}
fi
RTL=${RTL:-$ROOT/rtl}
FOLDER=${FOLDER:-tests/cases/frame}
mkdir -p "$OUT"
cd "$ROOT" || exit 1

python3 tests/long/frame_case.py --check --output "$FOLDER" | tee "$OUT/case_check.log" || exit 1

# design sources
# A netlist takes the cell, clock gate and memory models of the scan check.
if [ -n "$NETLIST" ]; then
  python3 tests/long/netlist_sources.py "$NETLIST" "$OUT/models" | tee "$OUT/models.log" \
    || { echo "LONG RUN FAIL: netlist models, see $OUT/models.log"; exit 1; }
  FILES=$(tr '\n' ' ' < "$OUT/models/sources.f")
else
  # RTL files in the order of design.json, from RTL (a copy may stand in for rtl/)
  FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL/#g")
  FILES="$FILES $(echo tb/models/*.sv)"
fi

started=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --x-assign unique --x-initial unique \
  --top-module fhc_slice_long_tb -Mdir "$OUT/obj" $FILES tests/long/fhc_slice_long_tb.sv \
  > "$OUT/build.log" 2>&1 || { echo "LONG RUN FAIL: build, see $OUT/build.log"; exit 1; }
echo "build in $(( $(date +%s) - started )) s"

started=$(date +%s)
timeout 3600 "$OUT/obj/Vfhc_slice_long_tb" +verilator+rand+reset+2 +verilator+seed+7 +folder="$FOLDER" \
  +period_ns=0.904224 > "$OUT/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))
grep -E '^(case|word|read|compared|ERROR|BENCH)' "$OUT/run.log"
if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$OUT/run.log" && ! grep -q "^BENCH FAIL" "$OUT/run.log"; then
  echo "LONG RUN PASS in $seconds s"
  exit 0
fi
echo "LONG RUN FAIL in $seconds s (exit $status), see $OUT/run.log"
exit 1
