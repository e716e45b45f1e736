#!/usr/bin/env bash
# =============================================================================
# run.sh : SBY proofs of the formatter mutant and the configuration
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}

fail() {
  echo "FORMAL FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc z3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$build"
mkdir -p "$build"
cp "$root"/rtl/tdec_pkg.sv "$root"/rtl/tdec_formatter.sv "$root"/rtl/tdec_config.sv "$build"/ || fail "RTL not found"
cp "$root"/formal/*.sv "$root"/formal/*.sby "$build"/ || fail "proof files not found"

# -----------------------------------------------------------------------------
# Mutant copy of the formatter
# -----------------------------------------------------------------------------
# Bit 2 of the partial beat slot 3 is cleared before source 1 adds its slot 3
# at offset 0. The patch must hit exactly one line, or the proof would pass
# on an unchanged copy.
sed -e 's/^module tdec_formatter$/module tdec_formatter_mutant/' \
    -e 's/placed_slot\[j\]  = placed_slot\[j\] | stage_slots/placed_slot[j]  = (placed_slot[j] \& ~((j == 3 \&\& s == 1 \&\& k == 3) ? 16'"'"'h0004 : 16'"'"'h0000)) | stage_slots/' \
    "$root"/rtl/tdec_formatter.sv > "$build"/tdec_formatter_mutant.sv
changed=$(diff "$root"/rtl/tdec_formatter.sv "$build"/tdec_formatter_mutant.sv | grep -c '^>')
[ "$changed" = 2 ] || fail "the mutant patch changed $changed lines of tdec_formatter.sv, expected 2"

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
passed=0
failed=0
for job in formatter_mutant config_registers config_write_queue; do
  (cd "$build" && sby -f "$job.sby" > "$job.log" 2>&1)
  if grep -q "DONE (PASS" "$build/$job.log"; then
    echo "PASS  $job"
    passed=$((passed + 1))
  else
    echo "FAIL  $job: $(grep -m1 -E 'DONE|ERROR' "$build/$job.log"), log $build/$job.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && echo "FORMAL PASS" || fail "$failed proofs did not pass"
