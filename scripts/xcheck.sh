#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
XCHECK_RTL=${XCHECK_RTL:-$(echo rtl/wsf_pkg.sv rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv macros/*.v)}
XCHECK_OUT=${XCHECK_OUT:-build/xcheck}
XCHECK_TIMEOUT=${XCHECK_TIMEOUT:-900}
bench=tests/xcheck/wsf_xcheck_tb.sv
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Exit 1 when the run finds an unknown output, 2 when it cannot run to its end.
fail() {
  echo "XCHECK FAIL: $1"
  exit "$2"
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH" 2
done
for file in $bench $XCHECK_RTL $cell_model; do
  [ -s "$file" ] || fail "missing or empty input $file" 2
done
mkdir -p "$XCHECK_OUT" || fail "cannot create $XCHECK_OUT" 2

# COMPILE
# The RTL has no timescale, so the command file gives it the bench's own.
iverilog -V 2>/dev/null | head -1
echo "+timescale+1ns/1ps" > "$XCHECK_OUT/timescale.cmd"
rm -f "$XCHECK_OUT/wsf_xcheck.vvp"
iverilog -g2012 -c "$XCHECK_OUT/timescale.cmd" -o "$XCHECK_OUT/wsf_xcheck.vvp" -s wsf_xcheck_tb \
  $XCHECK_RTL $bench "$cell_model" > "$XCHECK_OUT/compile.log" 2>&1
status=$?
# Each message is printed once, not once for every instance of its module.
grep -v "ifnone with an edge-sensitive path" "$XCHECK_OUT/compile.log" | awk '!seen[$0]++'
if [ $status -ne 0 ] || [ ! -s "$XCHECK_OUT/wsf_xcheck.vvp" ]; then
  fail "iverilog exit $status, see $XCHECK_OUT/compile.log" 2
fi

# SIMULATE
timeout "$XCHECK_TIMEOUT" vvp -n "$XCHECK_OUT/wsf_xcheck.vvp" > "$XCHECK_OUT/sim.log" 2>&1
status=$?
cat "$XCHECK_OUT/sim.log"
if [ $status -eq 124 ]; then
  fail "vvp ran past $XCHECK_TIMEOUT s" 2
fi
if [ $status -ne 0 ]; then
  fail "vvp exit $status" 2
fi
if grep -q "^XCHECK FAIL" "$XCHECK_OUT/sim.log"; then
  exit 1
fi
grep -q "^XCHECK PASS$" "$XCHECK_OUT/sim.log" || fail "the testbench printed no result line" 2
