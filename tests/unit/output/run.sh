#!/bin/sh
# Output chain unit tests; build outputs go to build/e4/unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/e4/unit}
rtl=$root/rtl
models=$root/tb/models
here=$root/tests/unit/output
common="$rtl/hb_coeffs_pkg.sv $rtl/fhc_pkg.sv $models/asap7_cells.sv $rtl/clock_gate.sv"
units="$rtl/cordic.sv $rtl/complex_mac.sv $rtl/phase_rotator.sv $rtl/halfband.sv $rtl/nco_sine_rom.sv $rtl/nco_mixer.sv $rtl/combiner.sv"
mkdir -p "$work"

build() {
  name=$1
  top=$2
  shift 2
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$work/$name/obj" -o "$work/$name/sim" "$@" $common $units $here/$top.sv > "$work/$name/build.log" 2>&1 \
    || { cat "$work/$name/build.log"; echo "FAIL: build of $name"; exit 1; }
}

run() {
  name=$1
  (cd "$work/$name" && timeout 600 ./sim) || { echo "FAIL: $name"; exit 1; }
}

tests=${*:-"cordic halfband nco combiner chain"}
for test in $tests; do
  case $test in
    cordic)
      build cordic tb_cordic
      python3 $here/golden.py cordic "$work/cordic"
      run cordic
      ;;
    halfband)
      for config in 11:18:0 23:36:1 27:36:0 31:36:1 35:36:1 39:36:1 43:36:1; do
        taps=${config%%:*}
        rest=${config#*:}
        spacing=${rest%%:*}
        gated=${rest#*:}
        build halfband_$taps tb_halfband -GTAPS=$taps -GSPACING=$spacing -GGATED_LINE=$gated
        python3 $here/golden.py halfband "$work/halfband_$taps" $taps
        run halfband_$taps
      done
      ;;
    nco)
      build nco tb_nco
      python3 $here/golden.py nco "$work/nco"
      run nco
      ;;
    combiner)
      build combiner tb_combiner
      python3 $here/golden.py combiner "$work/combiner"
      run combiner
      ;;
    chain)
      for taps in ${CHAIN_TAPS:-23 31 43}; do
        build chain_$taps tb_output_chain -GHB1_TAPS=$taps
        python3 $here/golden.py chain "$work/chain_$taps" $taps
        run chain_$taps
      done
      ;;
    *)
      echo "FAIL: unknown test $test"
      exit 1
      ;;
  esac
done
echo "PASS: $tests"
