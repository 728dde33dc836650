#!/usr/bin/env bash
set -u -o pipefail

expect_fail=0
if [[ ${1:-} == --expect-fail ]]; then
  expect_fail=1
  shift
fi
variant=${1:-closed}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "FOUR-STATE FAIL $variant: $1"
  exit 1
}

case "$variant" in
  closed | no-reset-or | forced-x)
    ;;
  *)
    fail "unknown variant, expected closed, no-reset-or or forced-x"
    ;;
esac
# FOUR_STATE_DESIGN names another design file (the functional ECO's, whose RTL make eco-rtl patches)
design=${FOUR_STATE_DESIGN:-design.json}
tag=$(basename "$(dirname "$design")")
[[ $design == design.json ]] && tag=base
out=build/four_state/$tag-$variant
rm -rf "$out"
mkdir -p "$out"

# sources
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "cannot read the file list from $design"
sources=(tests/four_state/four_state_tb.sv $rtl_files)
sources+=(sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv)
sources+=(tests/four_state/icg_closed.sv)
tops=(-s four_state_tb)

# Each bad input names the failure that must show in both runs.
case "$variant" in
  closed)
    signature=
    ;;
  no-reset-or)
    grep -q "assign open = enable | ~rst_n;" rtl/dce_clock_gate.sv ||
      fail "the reset term of rtl/dce_clock_gate.sv was not found, so the mutant cannot be made"
    sed "s/assign open = enable | ~rst_n;/assign open = enable;/" rtl/dce_clock_gate.sv > "$out/dce_clock_gate.sv"
    sources=("${sources[@]/#rtl\/dce_clock_gate.sv/$out/dce_clock_gate.sv}")
    signature="read of SHAPE0 returned"
    ;;
  forced-x)
    sources+=(tests/four_state/force_x.sv)
    tops+=(-s force_x)
    signature="res_tvalid unknown"
    ;;
esac

for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# compile
if ! iverilog -g2012 -o "$out/four_state.vvp" "${tops[@]}" "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | awk '!seen[$0]++' | head -40
  fail "compile error, see $out/compile.log"
fi

# one run with res_tready low and one with it high
seconds=25
passed=0
failed=0
for level in 0 1; do
  log=$out/res_tready_$level.log
  timeout $seconds vvp -n "$out/four_state.vvp" +res_tready=$level > "$log" 2>&1
  code=$?
  grep -v "^FATAL: \|^ *Time: " "$log"
  if [[ $code -eq 124 ]]; then
    fail "res_tready=$level timed out after $seconds s"
  elif [[ $code -eq 0 ]] && grep -q "^FOUR-STATE PASS res_tready=$level\$" "$log"; then
    passed=$((passed + 1))
  elif grep -q "^FOUR-STATE FAIL res_tready=$level " "$log"; then
    if [[ -n $signature ]] && ! grep -q "$signature" "$log"; then
      fail "res_tready=$level failed without \"$signature\""
    fi
    failed=$((failed + 1))
  else
    fail "res_tready=$level ended with code $code before its verdict"
  fi
done

# verdict
if [[ $expect_fail -eq 0 ]]; then
  [[ $passed -eq 2 ]] || fail "$failed of 2 runs failed"
  echo "FOUR-STATE PASS $variant"
else
  [[ -n $signature ]] || fail "not a bad input"
  [[ $failed -eq 2 ]] || fail "the bad input was caught in only $failed of 2 runs"
  echo "FOUR-STATE NEGATIVE PASS $variant: both runs failed with \"$signature\""
fi
