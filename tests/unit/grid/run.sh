#!/bin/sh
# Builds and runs the grid unit tests with Verilator; any build or run failure fails the script.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/e3/unit_grid}
mkdir -p "$OUT"
TESTS=$ROOT/tests/unit/grid

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module timer_tb -Mdir "$OUT/timer" \
  "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$TESTS/timer_tb.sv" > "$OUT/timer_build.log"
timeout 120 "$OUT/timer/Vtimer_tb" | tee "$OUT/timer.log"
grep -q "^PASS timer_tb" "$OUT/timer.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module timer_tb -Mdir "$OUT/timer_43" \
  -GHB1_TAPS=43 "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$TESTS/timer_tb.sv" > "$OUT/timer_43_build.log"
timeout 120 "$OUT/timer_43/Vtimer_tb" | tee "$OUT/timer_43.log"
grep -q "^PASS timer_tb" "$OUT/timer_43.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module bank_tb -Mdir "$OUT/bank" \
  "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$ROOT/rtl/grid_bank.sv" "$ROOT/rtl/drain.sv" \
  "$ROOT/rtl/sram_256x256.sv" "$ROOT/rtl/sram_256x128.sv" "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/tb/models/sram_models.sv" "$ROOT/tb/models/asap7_cells.sv" \
  "$TESTS/grid_test_pkg.sv" "$TESTS/fill_model.sv" "$TESTS/engine_model.sv" "$TESTS/bank_tb.sv" > "$OUT/bank_build.log"
timeout 300 "$OUT/bank/Vbank_tb" | tee "$OUT/bank.log"
grep -q "^PASS bank_tb" "$OUT/bank.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module bank_tb -Mdir "$OUT/bank_43" \
  -GHB1_TAPS=43 \
  "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$ROOT/rtl/grid_bank.sv" "$ROOT/rtl/drain.sv" \
  "$ROOT/rtl/sram_256x256.sv" "$ROOT/rtl/sram_256x128.sv" "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/tb/models/sram_models.sv" "$ROOT/tb/models/asap7_cells.sv" \
  "$TESTS/grid_test_pkg.sv" "$TESTS/fill_model.sv" "$TESTS/engine_model.sv" "$TESTS/bank_tb.sv" > "$OUT/bank_43_build.log"
timeout 300 "$OUT/bank_43/Vbank_tb" | tee "$OUT/bank_43.log"
grep -q "^PASS bank_tb" "$OUT/bank_43.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module window_tb -Mdir "$OUT/window" \
  "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$ROOT/rtl/saturating_counter.sv" \
  "$ROOT/rtl/ingress_parser.sv" "$ROOT/rtl/bfp_expand.sv" "$ROOT/rtl/grid_fill.sv" "$ROOT/rtl/grid_bank.sv" \
  "$ROOT/rtl/sram_256x256.sv" "$ROOT/rtl/sram_256x128.sv" "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/tb/models/sram_models.sv" "$ROOT/tb/models/asap7_cells.sv" \
  "$TESTS/grid_test_pkg.sv" "$TESTS/engine_model.sv" "$TESTS/window_tb.sv" > "$OUT/window_build.log"
timeout 300 "$OUT/window/Vwindow_tb" | tee "$OUT/window.log"
grep -q "^PASS window_tb" "$OUT/window.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module window_tb -Mdir "$OUT/window_43" \
  -GHB1_TAPS=43 \
  "$ROOT/rtl/fhc_pkg.sv" "$ROOT/rtl/symbol_timer.sv" "$ROOT/rtl/saturating_counter.sv" \
  "$ROOT/rtl/ingress_parser.sv" "$ROOT/rtl/bfp_expand.sv" "$ROOT/rtl/grid_fill.sv" "$ROOT/rtl/grid_bank.sv" \
  "$ROOT/rtl/sram_256x256.sv" "$ROOT/rtl/sram_256x128.sv" "$ROOT/rtl/clock_gate.sv" \
  "$ROOT/tb/models/sram_models.sv" "$ROOT/tb/models/asap7_cells.sv" \
  "$TESTS/grid_test_pkg.sv" "$TESTS/engine_model.sv" "$TESTS/window_tb.sv" > "$OUT/window_43_build.log"
timeout 300 "$OUT/window_43/Vwindow_tb" | tee "$OUT/window_43.log"
grep -q "^PASS window_tb" "$OUT/window_43.log"
