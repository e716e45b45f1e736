#!/usr/bin/env bash
# =============================================================================
# run.sh : clock-gate enable activity of the workload run
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/activity
build=${ACTIVITY_BUILD:-$root/build/activity}

fail() {
  echo "ACTIVITY FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
cd "$root"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not read"

rm -rf "$build"
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Bench with the counter beside it
# -----------------------------------------------------------------------------
# The clock gates are modelled by the scan simulation's behavioural cells.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j 4 \
  --Mdir "$build/obj" --top-module gate_activity_top -o bench \
  -Itb -Irtl models/*.v tests/scan/asap7_icg.sv $rtl_files \
  tb/tdec_tb_pkg.sv tb/tweed_tdec_tb.sv "$here/gate_activity.sv" \
  > "$build/build.log" 2>&1 || fail "bench does not build, see $build/build.log"

# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------
period=${ACTIVITY_PERIOD_NS:-1.25}
timeout 600 "$build/obj/bench" +test=workload +period_ns=$period > "$build/run.log" 2>&1 \
  || fail "workload run did not finish, see $build/run.log"
grep -q "^BENCH PASS" "$build/run.log" || fail "workload run did not pass, see $build/run.log"
grep "^ACTIVITY engine " "$build/run.log" > "$build/activity.txt" || fail "no ACTIVITY lines"
mismatches=$(sed -n 's/^ACTIVITY entry gate mismatches \([0-9]*\)$/\1/p' "$build/run.log")
[ -n "$mismatches" ] || fail "no count of entry gate mismatches"
[ "$mismatches" -eq 0 ] || fail "entry gate enable differs from the entry writes in $mismatches cycles"
engine_mismatches=$(sed -n 's/^ACTIVITY mismatches of engine gates \([0-9]*\)$/\1/p' "$build/run.log")
[ -n "$engine_mismatches" ] || fail "no count of engine gate mismatches"
[ "$engine_mismatches" -eq 0 ] || fail "engine gate enable differs from its conditions in $engine_mismatches cycles"

awk '{
  printf "ACTIVITY engine %s  engine gate %5.1f%%  entry gate %4.1f%%  (%d cycles)\n", $3, 100 * $7 / $5, 100 * $9 / $5, $5
}' "$build/activity.txt"
echo "ACTIVITY PASS"
