#!/bin/bash
# Reset-phase simulation of a routed netlist in Icarus, one run for each of three rst_n release phases
# Usage: run.sh NETLIST [work folder]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-}")
work=$(realpath -m "${2:-$root/build/checks/reset_phase}")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
phases="0 1 2"
expected=2308

die() {
  echo "RESET PHASE GL FAIL: $1"
  exit 1
}

[ -n "${1:-}" ] || die "usage: run.sh NETLIST [work folder]"
[ -f "$netlist" ] || die "no netlist $netlist"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || die "$tool not found"
done
mkdir -p "$work"
start=$(date +%s)

# models and simulation copy
python3 "$root/tests/reset_phase/prepare_netlist.py" "$netlist" "$work" --kit "$kit" | tee "$work/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || die "netlist preparation failed, see $work/prepare.log"

# build
mapfile -t kit_files < "$work/kit_models.f"
iverilog -g2012 -o "$work/reset_phase.vvp" -s reset_phase_tb "$work/netlist.v" "$work/cells.v" "${kit_files[@]}" \
  "$root/tb/models/sram_models.sv" "$root/tests/reset_phase/reset_phase_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; die "Icarus build failed, see $work/build.log"; }

# The three runs go in parallel, one thread each.
pids=()
for phase in $phases; do
  timeout 1800 vvp -n "$work/reset_phase.vvp" +phase=$phase > "$work/phase$phase.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# results
failed=0
figures=()
for phase in $phases; do
  log="$work/phase$phase.log"
  grep -E "^(ERROR|rst_n|E0 is|power-up|release)" "$log" | sed "s/^/phase $phase: /"
  grep -q "^RESET PHASE" "$log" || tail -3 "$log" | sed "s/^/phase $phase: /"
  figure=$(sed -n 's/^FIGURE first_strobe_fast_cycles \([0-9]\+\)$/\1/p' "$log")
  grep -q "^RESET PHASE PASS" "$log" && [ -n "$figure" ] || failed=1
  figures+=("${figure:-none}")
done
[ $status -eq 0 ] || failed=1
distinct=$(printf '%s\n' "${figures[@]}" | sort -u | wc -l)
[ "$distinct" -eq 1 ] || failed=1
[ "${figures[0]}" = "$expected" ] || failed=1

list=$(IFS=,; echo "${figures[*]}" | sed 's/,/, /g')
phase_list=$(echo $phases | sed 's/ /, /g')
summary="first egress strobe at E0 + ($list) fast cycles in release phases ($phase_list), expected $expected in all"
summary="$summary, $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "RESET PHASE GL FAIL: $summary"
  exit 1
fi
echo "RESET PHASE GL PASS: $summary"
