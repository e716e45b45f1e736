#!/usr/bin/env bash
# =============================================================================
# ci.sh : the checks of every landing, with a count at the end
# =============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# Steps run side by side, so each leaves its line in a file of its own and the
# count is taken from those files. A step that left no file has failed.
steps=(model_tests cases_current elaboration fourstate formal activity
       signoff_design signoff_bench signoff_coverage signoff_mutants signoff_1g
       flow_place place_checks signoff_early signoff_early_1g)

step() {
  local name=$1
  shift
  local start=$SECONDS
  local line
  if "$@" > "$logs/$name.log" 2>&1; then
    line="PASS $name ($((SECONDS - start)) s)"
  else
    line="FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    line+=$'\n'$(tail -n 15 "$logs/$name.log" | sed 's/^/    /')
  fi
  printf '%s\n' "$line" > "$logs/$name.result"
  printf '%s\n' "$line"
}

# signoff exits 1 on FAIL only. PARTIAL is the best that --only and --early
# can give, and a failed check listed in signoff/pending leaves the run OPEN
# or PARTIAL, which may land. The verdict in report.json is read as well, to
# catch a run that ended without one. Each grade has its own configuration.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "signoff/$config.toml" --out "$out" "$@" || return 1
  grep -Eq '"verdict": "(PASS|OPEN|PARTIAL)"' "$out/report.json"
}

# -----------------------------------------------------------------------------
# Cores
# -----------------------------------------------------------------------------
# The flow takes 8 threads (NUM_CORES in the Makefile) and the function
# checks 7. Each lane is pinned to CPUs of its own, because signoff starts a
# wide tool run while only one of its cores is free and -j alone can go over.
flow_threads=8
function_threads=7
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'))
flow_cpus=$(IFS=,; echo "${cpus[*]:0:flow_threads}")
function_cpus=$(IFS=,; echo "${cpus[*]:flow_threads:function_threads}")
if [ "${#cpus[@]}" -lt $((flow_threads + function_threads)) ]; then
  echo "note: ${#cpus[@]} CPUs, so the two lanes share them"
  flow_cpus=$(IFS=,; echo "${cpus[*]}")
  function_cpus=$flow_cpus
fi

pin() {
  taskset -cp "$1" "$BASHPID" > /dev/null
}

# -----------------------------------------------------------------------------
# Model, cases, elaboration and the function sign-off
# -----------------------------------------------------------------------------
(
  pin "$function_cpus"
  step model_tests   /usr/bin/python3 -m unittest model.test_model
  step cases_current /usr/bin/python3 model/gen_cases.py --check
  step elaboration   make --no-print-directory elaboration
  step fourstate     make --no-print-directory fourstate
  step formal        make --no-print-directory formal
  step activity      make --no-print-directory activity

  # lock judges nothing in a clone without the locked copy beside it, and a
  # run that judges nothing fails, so lock goes with design
  step signoff_design   signoff_step tweed_tdec    $logs/signoff_design   --only lock,design -j $function_threads
  step signoff_bench    signoff_step tweed_tdec    $logs/signoff_bench    --only bench       -j $function_threads
  step signoff_coverage signoff_step tweed_tdec    $logs/signoff_coverage --only coverage    -j $function_threads
  step signoff_mutants  signoff_step tweed_tdec    $logs/signoff_mutants  --only mutants     -j $function_threads

  # The 1.0 GHz grade runs the same bench at its own period
  step signoff_1g       signoff_step tweed_tdec_1g $logs/signoff_1g \
                          --only lock,design,bench,coverage,mutants -j $function_threads
) &
function_lane=$!

# -----------------------------------------------------------------------------
# Flow through placement, its checks, and the early sign-off
# -----------------------------------------------------------------------------
# The placement stage is made by its own file, without the checks that make
# place adds, so that the checks and the early sign-off can run side by side.
# The early sign-off takes the function lane's CPUs once that lane is done.
placed=build/flow/results/asap7/tweed_tdec/base/3_place.odb

(
  pin "$flow_cpus"
  step flow_place make --no-print-directory "$(pwd -P)/build/flow/place.done"
)

# The placement checks are three single-threaded sessions, so the 1.0 GHz
# grade's early sign-off shares the flow lane's CPUs with them.
if grep -q '^PASS ' "$logs/flow_place.result"; then
  (
    pin "$flow_cpus"
    step place_checks make --no-print-directory place
  ) &
  place_checks=$!
  (
    pin "$flow_cpus"
    step signoff_early_1g signoff_step tweed_tdec_1g $logs/signoff_early_1g --early "$placed" \
      -j $((flow_threads - 3))
  ) &
  early_1g=$!

  wait "$function_lane"
  (
    pin "$function_cpus"
    step signoff_early signoff_step tweed_tdec $logs/signoff_early --early "$placed" -j $function_threads
  )
  wait "$place_checks" "$early_1g"
else
  for name in place_checks signoff_early signoff_early_1g; do
    echo "FAIL $name (no placed design)" | tee "$logs/$name.result"
  done
fi

wait

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
passed=0
failed=0
for name in "${steps[@]}"; do
  if grep -q '^PASS ' "$logs/$name.result" 2> /dev/null; then
    passed=$((passed + 1))
  else
    [ -f "$logs/$name.result" ] || echo "FAIL $name (no result)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
