#!/bin/bash
# usage: scripts/scan_shift.sh LEVEL DATABASE|NETLIST [OUTPUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SCAN_TIMEOUT=${SCAN_TIMEOUT:-1800}
SCAN_MARGIN=${SCAN_MARGIN:-16}

# Exit 1 when a chain is wrong, 2 when the check cannot run to its end.
fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit "$2"
}

[ $# -ge 2 ] || fail "usage: $0 LEVEL DATABASE|NETLIST [OUTPUT_DIR]" 2
level=$1
input=$2
out=${3:-${WSF_BUILD:-build}/own_checks/scan_$level}

# CHAINS BY LEVEL
# The banks are black boxes at the top, so their chains are only checked to
# pass through a bank there and are shifted in the bank's own run.
macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
case $level in
  wsf_bank)
    chains="--chain 0:core_clk --chain 1:core_clk --chain 2:core_clk --chain 3:core_clk"
    ;;
  wsf_top)
    chains="--chain 16:core_clk --chain 17:core_clk --chain 18:reg_clk --through 0-15"
    bank_views=${WSF_BANK_VIEWS:-${WSF_BUILD:-build}/wsf_bank/views}
    macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $bank_views/wsf_bank_slow.lib"
    ;;
  *)
    fail "unknown level $level" 2
    ;;
esac

# TOOLS AND INPUTS
for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH" 2
done
cell_libs=$(ls build/lib/asap7sc7p5t_*_SS_nldm_*.lib 2>/dev/null)
[ "$(echo "$cell_libs" | wc -w)" -eq 15 ] || fail "expected 15 restricted slow Liberty files in build/lib" 2
# The synchronizer list that synthesis wrote for this level names the first
# stages that no chain may end on.
synchronizers=${WSF_SYNCHRONIZERS:-${WSF_BUILD:-build}/$level/synchronizers.txt}
[ -f "$synchronizers" ] || fail "missing synchronizer list $synchronizers" 2
for file in "$input" $macro_libs tests/scan/scan_shift_tb.sv tests/scan/asap7_icg.v; do
  [ -s "$file" ] || fail "missing or empty input $file" 2
done
mkdir -p "$out" || fail "cannot create $out" 2
rm -f "$out"/{netlist.v,netlist.json,chains.txt,scan_dut.v,cells.v,stubs.v,scan_shift.vvp,sim.log}

# NETLIST
# Physical-only cells have no function and are left out.
case $input in
  *.odb)
    cat > "$out/netlist.tcl" <<EOF
read_db {$(realpath "$input")}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} {$(realpath "$out")/netlist.v}
EOF
    openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1
    [ -s "$out/netlist.v" ] || fail "openroad wrote no netlist from $input, see $out/netlist.log" 2
    ;;
  *.v)
    cp "$input" "$out/netlist.v"
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)" 2
    ;;
esac
echo "netlist of $level from $input"

# An instance that shares its name with a net is not legal Verilog, and the
# readers stop on it. Such instances are renamed for this check only.
python3 - "$out/netlist.v" <<'PYTHON' || fail "cannot read $out/netlist.v" 2
import re
import sys

path = sys.argv[1]
with open(path) as stream:
    lines = stream.read().split("\n")
wires = set()
for line in lines:
    match = re.match(r"\s*wire\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", line)
    if match:
        wires.add(match.group(2))
renamed = 0
for number, line in enumerate(lines):
    match = re.match(r"(\s*(\w+)\s+)(\\\S+|\w+)(\s*\()", line)
    if match and match.group(3) in wires and match.group(2) not in ("module", "assign"):
        name = match.group(3) + "_instance"
        lines[number] = match.group(1) + name + (" " if name.startswith("\\") else "") + line[match.end(3):]
        renamed += 1
if renamed:
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"renamed {renamed} instances that share their name with a net: the netlist is not legal Verilog")
PYTHON

# CHAINS
{
  for lib in $cell_libs $macro_libs; do
    echo "read_liberty -lib $lib"
  done
  echo "read_verilog $out/netlist.v"
  echo "hierarchy -check -top $level"
  echo "write_json $out/netlist.json"
} > "$out/netlist.ys"
yosys -q -l "$out/netlist_yosys.log" "$out/netlist.ys" > /dev/null 2>&1 \
  || fail "yosys cannot read the netlist, see $out/netlist_yosys.log" 2
python3 scripts/scan_chains.py "$out/netlist.json" --top $level $chains --synchronizers "$synchronizers" \
  --table "$out/chains.txt" --wrapper "$out/scan_dut.v"
trace_status=$?
[ $trace_status -le 1 ] || fail "the chains could not be traced" 2
[ -s "$out/chains.txt" ] || fail "no chain to shift" 2

# CELL MODELS
# Functional models of the restricted cells come from their Liberty, and
# macros and blocks get port-only stubs. The clock gates' models are written
# by hand, since read_liberty skips them.
{
  for lib in $cell_libs; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $out/cells.v"
  echo "design -reset"
  for lib in $macro_libs; do
    echo "read_liberty -lib $lib"
  done
  echo "write_verilog -noattr -blackboxes $out/stubs.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells_yosys.log" "$out/cells.ys" > /dev/null 2>&1 \
  || fail "yosys cannot write the cell models, see $out/cells_yosys.log" 2

# COMPILE
chain_count=$(wc -l < "$out/chains.txt")
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chain_count -P scan_shift_tb.MARGIN=$SCAN_MARGIN \
  -o "$out/scan_shift.vvp" tests/scan/scan_shift_tb.sv "$out/scan_dut.v" "$out/netlist.v" "$out/cells.v" \
  "$out/stubs.v" tests/scan/asap7_icg.v > "$out/compile.log" 2>&1
status=$?
awk '!seen[$0]++' "$out/compile.log" | head -20
[ $status -eq 0 ] && [ -s "$out/scan_shift.vvp" ] || fail "iverilog exit $status, see $out/compile.log" 2

# SIMULATE
start=$(date +%s)
timeout "$SCAN_TIMEOUT" vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1
status=$?
grep -v "^VCD\|^\$finish\|scan_shift_tb.sv:.*\$finish" "$out/sim.log"
echo "simulated in $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "vvp ran past $SCAN_TIMEOUT s" 2
[ $status -eq 0 ] || fail "vvp exit $status" 2
if grep -q "^SHIFT SIMULATION FAIL" "$out/sim.log" || [ $trace_status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $level"
  exit 1
fi
grep -q "^SHIFT SIMULATION PASS$" "$out/sim.log" || fail "the testbench printed no result line" 2
echo "SCAN SHIFT PASS: $level"
