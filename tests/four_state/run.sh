#!/usr/bin/env bash
set -u -o pipefail

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"
build=${1:-build/four_state}
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed_* nets of the kit's timing checks undriven, so
# the kit's clock-gate model never passes a clock edge. Version 13 copies them.
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found: $(iverilog -V 2>&1 | head -n 1)"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
cell_models=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "$cell_models missing"

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
for file in $design_files sim/fakeram7_64x256.sv; do
  [ -f "$file" ] || fail "$file missing"
done

# CORRECTED SRAM MODELS
# The kit models OR each write into the old row, so clearing a row that holds X
# leaves it X. The copies write the data as the macro does, and drop the specify
# blocks, whose edge paths Icarus rejects.
sram_copies=()
for macro in fakeram_256x128 fakeram7_256x34 fakeram7_256x32; do
  [ -f "$kit/$macro.v" ] || fail "$kit/$macro.v missing"
  copy=$build/$macro.v
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$copy" || fail "cannot write $copy"
  [ "$(grep -c 'mem\[addr_in\] <= wd_in;' "$copy")" = 1 ] || fail "$macro: write line not corrected"
  ! grep -q 'specify' "$copy" || fail "$macro: specify block left"
  sram_copies+=("$copy")
done

# COMPILE
iverilog -g2012 -s dcm_four_state_tb -o "$build/four_state.vvp" \
  tests/four_state/dcm_four_state_tb.sv $design_files sim/fakeram7_64x256.sv \
  "${sram_copies[@]}" tests/four_state/icg_lvt.v "$cell_models" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E ': error:|syntax error|I give up' "$build/compile.log" | head -20
  fail "iverilog exit $status, see $build/compile.log"
fi

# RUNS
# The first run must pass. The second holds core_rst_n at X and must fail on an
# unknown output, which shows that the check can see one.
timeout 120 vvp -n "$build/four_state.vvp" > "$build/reset.log" 2>&1
status=$?
grep -E '^(checked|FOUR-STATE)' "$build/reset.log"
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS$' "$build/reset.log" || grep -q '^FOUR-STATE FAIL' "$build/reset.log"; then
  grep -E '^(UNKNOWN|ERROR)' "$build/reset.log" | head -20
  fail "reset run (vvp exit $status), see $build/reset.log"
fi

timeout 120 vvp -n "$build/four_state.vvp" +core_reset=x > "$build/bad_reset.log" 2>&1
status=$?
if [ $status -eq 0 ] || [ $status -eq 124 ] || ! grep -q '^FOUR-STATE FAIL$' "$build/bad_reset.log" \
   || ! grep -q '^UNKNOWN ' "$build/bad_reset.log"; then
  fail "the run with core_rst_n at X was not rejected (vvp exit $status), see $build/bad_reset.log"
fi
echo "run with core_rst_n at X rejected, first: $(grep -m 1 '^UNKNOWN ' "$build/bad_reset.log")"
grep '^checked' "$build/bad_reset.log"

echo "FOUR-STATE PASS"
