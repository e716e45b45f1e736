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

# -----------------------------------------------------------------------------
# Enable checks
# -----------------------------------------------------------------------------
while IFS='|' read -r label message; do
  count=$(sed -n "s/^ACTIVITY $label \([0-9]*\)$/\1/p" "$build/run.log")
  [ -n "$count" ] || fail "no count of $label"
  [ "$count" -eq 0 ] || fail "$message in $count cycles"
done << 'CHECKS'
entry gate mismatches|entry gate enable differs from the entry writes
mismatches of engine gates|engine gate enable differs from its conditions
mismatches of record gates|record gate enable differs from the record loads
mismatches of slot gates|slot gate enable differs from the slot writes
mismatches of second-header gates|second-header gate enable differs from the writes of its slot and the next
CHECKS

# -----------------------------------------------------------------------------
# Open cycles of every gate
# -----------------------------------------------------------------------------
engines=$(sed -n 's/^ *localparam int ENGINES *= *\([0-9][0-9]*\);.*/\1/p' rtl/tdec_pkg.sv)
record_depth=$(sed -n 's/^ *localparam int RECORD_DEPTH *= *\([0-9][0-9]*\);.*/\1/p' rtl/tdec_pkg.sv)
slots=$(sed -n 's/^ *localparam int SLOTS *= *\([0-9][0-9]*\);.*/\1/p' rtl/tdec_parser.sv)
[ -n "$engines" ] && [ -n "$record_depth" ] && [ -n "$slots" ] || fail "gate counts of the RTL not read"

expected=()
for ((engine = 0; engine < engines; engine++)); do
  expected+=("g_engine[$engine].u_clock_gate" "g_engine[$engine].u_entry_gate")
  for ((entry = 0; entry < record_depth; entry++)); do
    expected+=("g_engine[$engine].g_record[$entry].u_record_gate")
  done
done
for ((slot = 0; slot < slots; slot++)); do
  expected+=("u_parser.g_slot[$slot].u_slot_gate" "u_parser.g_slot[$slot].u_second_gate")
done

gate_line='^ACTIVITY gate [^ ]+ cycles [1-9][0-9]* open [0-9]+$'
grep "^ACTIVITY gate " "$build/run.log" > "$build/activity.txt" || fail "no ACTIVITY gate lines"
malformed=$(grep -Ev "$gate_line" "$build/activity.txt" | head -1) || true
[ -z "$malformed" ] || fail "malformed gate line: $malformed"

printf '%s\n' "${expected[@]}" | sort > "$build/expected_gates.txt"
awk '{ print $3 }' "$build/activity.txt" | sort > "$build/counted_gates.txt"
missing=$(comm -23 "$build/expected_gates.txt" "$build/counted_gates.txt" | paste -sd ' ')
extra=$(comm -13 "$build/expected_gates.txt" "$build/counted_gates.txt" | paste -sd ' ')
[ -z "$missing" ] || fail "no open-cycle count for $missing"
[ -z "$extra" ] || fail "unexpected or repeated open-cycle count for $extra"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
awk -v engines="$engines" -v record_depth="$record_depth" -v slots="$slots" '
{
  share[$3] = 100 * $7 / $5
  cycles = $5
}

END {
  for (engine = 0; engine < engines; engine++) {
    name = "g_engine[" engine "]"
    printf "ACTIVITY engine %d  engine gate %5.1f%%  entry gate %4.1f%%  (%d cycles)\n",
           engine, share[name ".u_clock_gate"], share[name ".u_entry_gate"], cycles
    line = sprintf("ACTIVITY engine %d  record gates", engine)
    for (entry = 0; entry < record_depth; entry++) {
      line = line sprintf(" %5.1f%%", share[name ".g_record[" entry "].u_record_gate"])
    }
    print line
  }

  for (slot = 0; slot < slots; slot++) {
    name = "u_parser.g_slot[" slot "]"
    printf "ACTIVITY slot %d  slot gate %5.1f%%  second-header gate %5.1f%%\n",
           slot, share[name ".u_slot_gate"], share[name ".u_second_gate"]
  }
}' "$build/activity.txt"
echo "ACTIVITY PASS"
