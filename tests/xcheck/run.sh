#!/bin/bash
# Four-state reset check of the top in Icarus, on a Yosys elaboration of the RTL
# Usage: run.sh [work folder] [RTL folder]. A copy of rtl/ whose combiner drops the egress_strobe reset
# fails it after power-up.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/xcheck}")
rtl_dir=$(realpath "${2:-$root/rtl}")
cd "$root"

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"

# Icarus can't read the RTL itself (a concurrent assertion, and an internal error on ifft_engine), so the
# RTL is elaborated by Yosys without any optimisation and without initial values.
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))" "$rtl_dir")
blackboxes=""
for module in ICGx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L fakeram7_256x256 fakeram_256x128 fakeram7_256x32; do
  blackboxes="$blackboxes --blackboxed-module $module"
done
TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "
  read_slang --top fhc_slice --ignore-assertions $blackboxes -G HB1_TAPS=${HB1_TAPS:-23} $files tb/models/asap7_cells.sv tb/models/sram_models.sv
  setattr -unset init
  hierarchy -top fhc_slice
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/fhc_slice_elaborated.v" \
  || { echo "XCHECK FAIL: elaboration failed, see $work/elaborate.log"; exit 1; }

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/fhc_slice_elaborated.v" tb/models/asap7_cells.sv \
  tb/models/sram_models.sv tests/xcheck/xcheck_tb.sv > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "XCHECK FAIL: Icarus build failed"; exit 1; }

timeout 600 vvp -n "$work/xcheck.vvp" | tee "$work/sim.log"
grep -q "^XCHECK PASS" "$work/sim.log"
