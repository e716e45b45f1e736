#!/usr/bin/env bash
# =============================================================================
# run.sh : elaboration fails when ENGINES exceeds the banks
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ELABORATION_BUILD:-$root/build/elaboration}
rtl=${ELABORATION_RTL:-$root/rtl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "ELABORATION FAIL: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
macro_models=("$root"/models/*.v)
for file in "$cell_model" "$cell_liberty" "${macro_models[@]}" "$rtl/tdec_pkg.sv" "$root/tests/elaboration/lint.vlt"; do
  [ -f "$file" ] || fail "$file not found"
done

rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not read"

banks=$(sed -nE 's/^[[:space:]]*localparam[[:space:]]+int[[:space:]]+BANKS[[:space:]]*=[[:space:]]*([0-9]+);.*/\1/p' "$rtl/tdec_pkg.sv")
[ -n "$banks" ] || fail "BANKS not found in tdec_pkg.sv"

rm -rf "$build"
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Elaboration at each size
# -----------------------------------------------------------------------------
# Both tools must stop on the design's own $error at 5 engines. Verilator
# reports an elaboration $error as a USERERROR warning, so its warnings stay
# fatal here. The cell file and the macro models carry only specify blocks and
# no timescale, which is all that is waived.
guard_message='ENGINES.*BANKS'
status=0

for engines in 3 4 5; do
  copy=$build/engines_$engines
  mkdir -p "$copy"
  cp -r "$rtl" "$copy/rtl"

  sed -E -i "s/^([[:space:]]*localparam[[:space:]]+int[[:space:]]+ENGINES[[:space:]]*=[[:space:]]*)[0-9]+;/\1$engines;/" \
    "$copy/rtl/tdec_pkg.sv"
  [ "$(grep -Ec "^[[:space:]]*localparam[[:space:]]+int[[:space:]]+ENGINES[[:space:]]*=[[:space:]]*$engines;" "$copy/rtl/tdec_pkg.sv")" -eq 1 ] \
    || fail "ENGINES not set to $engines in the copy of tdec_pkg.sv"

  cd "$copy"

  yosys_status=0
  yosys -q -l yosys.log -p "
    read_liberty -lib $cell_liberty
    read_verilog -lib ${macro_models[*]}
    read_slang $rtl_files --top tweed_tdec
  " > /dev/null 2>&1 || yosys_status=$?

  verilator_status=0
  verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tweed_tdec \
    "$root/tests/elaboration/lint.vlt" $rtl_files "${macro_models[@]}" -v "$cell_model" \
    > verilator.log 2>&1 || verilator_status=$?

  yosys_guard=$(grep -Ec "error: .*$guard_message" yosys.log || true)
  verilator_guard=$(grep -Ec "^%(Error|Warning-USERERROR).*: .*$guard_message" verilator.log || true)

  for tool in yosys verilator; do
    if [ "$tool" = yosys ]; then
      tool_status=$yosys_status
      guard=$yosys_guard
    else
      tool_status=$verilator_status
      guard=$verilator_guard
    fi

    if [ "$engines" -gt "$banks" ]; then
      expected="fails on the ENGINES and BANKS error"
      [ "$tool_status" -ne 0 ] && [ "$guard" -gt 0 ] && result=PASS || result=FAIL
    else
      expected="elaborates"
      [ "$tool_status" -eq 0 ] && [ "$guard" -eq 0 ] && result=PASS || result=FAIL
    fi

    printf "ELABORATION %s  ENGINES = %s  %-9s  exit %-3s  guard errors %-2s  %s\n" \
      "$result" "$engines" "$tool" "$tool_status" "$guard" "$expected"
    [ "$result" = PASS ] || status=1
  done

  cd "$root"
done

if [ "$status" -ne 0 ]; then
  echo "ELABORATION FAIL (logs in $build)"
  exit 1
fi
echo "ELABORATION PASS"
