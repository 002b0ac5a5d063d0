#!/bin/bash
# Long run: one whole frame and the start of the next, against the frame case of the model
set -o pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/long}
RTL=${RTL:-$ROOT/rtl}
FOLDER=${FOLDER:-tests/cases/frame}
mkdir -p "$OUT"
cd "$ROOT" || exit 1

# RTL files in the order of design.json, from RTL (a copy may stand in for rtl/)
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL/#g")

python3 tests/long/frame_case.py --check --output "$FOLDER" | tee "$OUT/case_check.log" || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --x-assign unique --x-initial unique \
  --top-module fhc_slice_long_tb -Mdir "$OUT/obj" $FILES tb/models/*.sv tests/long/fhc_slice_long_tb.sv \
  > "$OUT/build.log" 2>&1 || { echo "LONG RUN FAIL: build, see $OUT/build.log"; exit 1; }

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
