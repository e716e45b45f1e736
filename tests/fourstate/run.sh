#!/usr/bin/env bash
# =============================================================================
# run.sh : four-state reset simulation of tweed_tdec
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
build=${FOURSTATE_BUILD:-$root/build/fourstate}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
macro_models=("$root"/models/*.v)
for file in "$cell_model" "$cell_liberty" "${macro_models[@]}" "$here/tweed_tdec_fourstate_tb.sv"; do
  [ -f "$file" ] || fail "$file not found"
done

cd "$root"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not read"

rm -rf "$build"
mkdir -p "$build"

# -----------------------------------------------------------------------------
# RTL to Verilog
# -----------------------------------------------------------------------------
# Icarus cannot index multi-dimensional packed arrays by a variable, so the RTL
# is elaborated by Yosys and written out after proc. The macros and the clock
# gate stay as instances and are simulated from their own models.
# A FOURSTATE_NETLIST given from outside replaces the converted netlist.
netlist=$build/tweed_tdec_converted.v
if [ -n "${FOURSTATE_NETLIST:-}" ]; then
  [ -f "$FOURSTATE_NETLIST" ] || fail "$FOURSTATE_NETLIST not found"
  cp "$FOURSTATE_NETLIST" "$netlist"
else
  yosys -q -l "$build/convert.log" -p "
    read_liberty -lib $cell_liberty
    read_verilog -lib ${macro_models[*]}
    read_slang $rtl_files --top tweed_tdec
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $netlist
  " > /dev/null 2>&1 || { tail -n 20 "$build/convert.log"; fail "conversion by Yosys"; }
fi

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
# The cell file is read as a library, so that only the clock gate is taken from
# it. Its notes about unsupported specify paths of other cells are expected.
iverilog -g2012 -o "$build/fourstate.vvp" -s tweed_tdec_fourstate_tb \
  "$here/tweed_tdec_fourstate_tb.sv" "$netlist" "${macro_models[@]}" -l "$cell_model" \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log" | tail -n 20; fail "compile"; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
if [ -n "${FOURSTATE_NETLIST:-}" ]; then
  echo "FOURSTATE simulated: $FOURSTATE_NETLIST"
else
  echo "FOURSTATE simulated: tweed_tdec converted by Yosys (read_slang, proc, bwmuxmap, opt_clean)"
fi
echo "FOURSTATE            with the macro models of models/ and ICGx1_ASAP7_75t_R of the ASAP7 cell model,"
echo "FOURSTATE            every register and memory starting at X. Note that proc turns if and case"
echo "FOURSTATE            statements into multiplexers, so an unknown condition gives an unknown result"
echo "FOURSTATE            here where RTL simulation would take one branch."

status=0
for run in idle traffic; do
  log=$build/$run.log
  if ! timeout 60 vvp -n "$build/fourstate.vvp" "+run=$run" > "$log" 2>&1; then
    echo "FOURSTATE FAIL $run: simulator exited with an error or timed out"
    status=1
  fi
  grep "^FOURSTATE" "$log" || true
  if ! grep -Eq "^FOURSTATE (PASS|FAIL) $run$" "$log"; then
    echo "FOURSTATE FAIL $run: the run stopped before its end"
    status=1
  elif ! tail -n 5 "$log" | grep -q "^FOURSTATE PASS $run$"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "FOURSTATE FAIL (logs in $build)"
  exit 1
fi
echo "FOURSTATE PASS"
