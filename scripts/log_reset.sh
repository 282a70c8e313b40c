#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LOG_RESET_RTL=${LOG_RESET_RTL:-$(echo rtl/wsf_pkg.sv rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv macros/*.v)}
LOG_RESET_OUT=${LOG_RESET_OUT:-build/log_reset}
LOG_RESET_TIMEOUT=${LOG_RESET_TIMEOUT:-600}
bench=tests/logs/wsf_log_reset_tb.sv
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Exit 1 when a log survives a core reset, 2 when the run cannot reach its end.
fail() {
  echo "LOG RESET FAIL: $1"
  exit "$2"
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH" 2
done
for file in $bench $LOG_RESET_RTL $cell_model; do
  [ -s "$file" ] || fail "missing or empty input $file" 2
done
mkdir -p "$LOG_RESET_OUT" || fail "cannot create $LOG_RESET_OUT" 2

# COMPILE
# The RTL has no timescale, so the command file gives it the bench's own.
iverilog -V 2>/dev/null | head -1
echo "+timescale+1ns/1ps" > "$LOG_RESET_OUT/timescale.cmd"
rm -f "$LOG_RESET_OUT/wsf_log_reset.vvp"
iverilog -g2012 -c "$LOG_RESET_OUT/timescale.cmd" -o "$LOG_RESET_OUT/wsf_log_reset.vvp" -s wsf_log_reset_tb \
  $LOG_RESET_RTL $bench "$cell_model" > "$LOG_RESET_OUT/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$LOG_RESET_OUT/compile.log" | awk '!seen[$0]++'
if [ $status -ne 0 ] || [ ! -s "$LOG_RESET_OUT/wsf_log_reset.vvp" ]; then
  fail "iverilog exit $status, see $LOG_RESET_OUT/compile.log" 2
fi

# SIMULATE
# The parity and count sweeps are independent, so they run side by side.
modes="parity count"
declare -A run_pid run_status
trap 'kill $(jobs -p) 2>/dev/null' EXIT
for mode in $modes; do
  rm -f "$LOG_RESET_OUT/sim_$mode.log"
  timeout "$LOG_RESET_TIMEOUT" vvp -n "$LOG_RESET_OUT/wsf_log_reset.vvp" +mode=$mode \
    > "$LOG_RESET_OUT/sim_$mode.log" 2>&1 &
  run_pid[$mode]=$!
done
for mode in $modes; do
  wait ${run_pid[$mode]}
  run_status[$mode]=$?
done
trap - EXIT

# RESULT
for mode in $modes; do
  cat "$LOG_RESET_OUT/sim_$mode.log"
done
for mode in $modes; do
  if [ ${run_status[$mode]} -eq 124 ]; then
    fail "the $mode sweep ran past $LOG_RESET_TIMEOUT s" 2
  fi
  if [ ${run_status[$mode]} -ne 0 ]; then
    fail "vvp exit ${run_status[$mode]} in the $mode sweep" 2
  fi
done
failed=""
for mode in $modes; do
  if grep -q "^LOG RESET FAIL" "$LOG_RESET_OUT/sim_$mode.log"; then
    failed="$failed $mode"
  fi
done
[ -z "$failed" ] || fail "sweeps that failed:$failed" 1
for mode in $modes; do
  grep -q "^LOG RESET PASS$" "$LOG_RESET_OUT/sim_$mode.log" || fail "the $mode sweep printed no result line" 2
done
