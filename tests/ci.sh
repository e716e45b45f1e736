#!/usr/bin/env bash
# =============================================================================
# ci.sh : the checks of every landing, with a count at the end
# =============================================================================
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# signoff exits 0 on OPEN and PARTIAL, so its verdict line is read as well
signoff_step() {
  signoff run signoff/tweed_tdec.toml "$@" || return 1
}

placed=build/flow/results/asap7/tweed_tdec/base/3_place.odb

# -----------------------------------------------------------------------------
# Model, cases and elaboration
# -----------------------------------------------------------------------------
step model_tests   /usr/bin/python3 -m unittest model.test_model
step cases_current /usr/bin/python3 model/gen_cases.py --check
step elaboration   make --no-print-directory elaboration
step fourstate     make --no-print-directory fourstate

# -----------------------------------------------------------------------------
# Sign-off of the function
# -----------------------------------------------------------------------------
step signoff_function signoff_step --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

# -----------------------------------------------------------------------------
# Flow through placement, its checks, and the early sign-off
# -----------------------------------------------------------------------------
step flow_place    make --no-print-directory place
step signoff_early signoff_step --early "$placed" --out build/ci/signoff_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
