#!/bin/sh
# Unit tests of clock_reset, apb_regs and datapath_regs
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/e5/unit"
mkdir -p "$work"
cd "$root"

rtl="rtl/fhc_pkg.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/clock_mux.sv tb/models/asap7_cells.sv
     rtl/clock_reset.sv rtl/apb_regs.sv rtl/datapath_regs.sv tests/unit/control/twiddle_responder.sv"
verilator_flags="--binary --timing --timescale 1ps/1ps --no-sched-zero-delay -O3 -CFLAGS -O2 -j 4
                 -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v iverilog > /dev/null || { echo "FAIL: iverilog not found"; exit 1; }

failed=0

run_check() {
  name=$1
  shift
  if timeout 120 "$@" > "$work/$name.log" 2>&1 && grep -q "^PASS $name" "$work/$name.log"; then
    grep "^PASS $name" "$work/$name.log"
  else
    echo "FAIL $name (log in $work/$name.log)"
    grep "FAIL" "$work/$name.log" | head -20 || true
    failed=1
  fi
}

for test in tb_clock_reset tb_control tb_commit_reset; do
  # shellcheck disable=SC2086
  if verilator $verilator_flags --top-module $test -Mdir "$work/obj_$test" $rtl tests/unit/control/$test.sv \
       > "$work/build_$test.log" 2>&1; then
    run_check $test "$work/obj_$test/V$test"
  else
    echo "FAIL $test: build failed (log in $work/build_$test.log)"
    failed=1
  fi
done

# shellcheck disable=SC2086
if iverilog -g2012 -o "$work/tb_four_state.vvp" -s tb_four_state $rtl tests/unit/control/tb_four_state.sv \
     > "$work/build_tb_four_state.log" 2>&1; then
  run_check tb_four_state vvp -n "$work/tb_four_state.vvp"
else
  echo "FAIL tb_four_state: build failed (log in $work/build_tb_four_state.log)"
  failed=1
fi

exit $failed
