#!/bin/bash
# usage: make signoff [WSF_GRADE=1200], or NUM_THREADS=N SIGNOFF_CORES=N WSF_GRADE=G scripts/signoff.sh
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
cores=${SIGNOFF_CORES:-6}

# SPEED GRADE
# The 1,100 MHz grade builds in build/ and signs off as wsf_bank and wsf_top;
# another grade builds in build/grade_GRADE/ and signs off under names with
# the grade (wsf_bank_1200, wsf_top_1200).
export WSF_GRADE=${WSF_GRADE:-1100}
tclsh scripts/grade.tcl "$WSF_GRADE" period_ps > /dev/null || exit 2
if [ "$WSF_GRADE" = 1100 ]; then
  suffix=""
  export WSF_BUILD=build
else
  suffix="_$WSF_GRADE"
  export WSF_BUILD=build/grade_$WSF_GRADE
fi
out=${SIGNOFF_RUN:-$WSF_BUILD/signoff_run}
mkdir -p "$out" || exit 2
rm -rf "$out"/*.log "$out"/summary.txt "$out"/own_checks "$out"/xcheck "$out"/log_reset

rows=()
status=0

# step NAME COMMAND...
# Runs a step with its own log and returns its exit status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$(date +%H:%M:%S) $name"
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  local seconds=$(( SECONDS - start ))
  echo "$(date +%H:%M:%S) $name: exit $result after $(( seconds / 60 )) min $(( seconds % 60 )) s"
  return $result
}

# record CHECK LEVEL FIGURE RESULT
# Anything but PASS fails the run, except a sign-off verdict of OPEN, whose
# misses all stand in signoff/pending.
record() {
  rows+=("$1|$2|$3|$4")
  case $4 in
    PASS|OPEN) ;;
    *) status=1 ;;
  esac
}

flow() {
  make NUM_THREADS=$threads "$@"
}

# The make target's recipe exit status: 1 for a violation, 2 when the check
# could not run to its end.
recipe_status() {
  local code
  code=$(grep -o "\] Error [0-9]*$" "$1" | tail -1 | grep -o "[0-9]*$")
  echo "${code:-2}"
}

# VERDICT
# Reads a sign-off run's log and report, and records its verdict.
judge() {
  local level=$1
  local verdict figure
  verdict=$(grep -o "^SIGNOFF [A-Z]*" "$out/signoff_$level.log" | tail -1 | cut -d" " -f2)
  figure=$(python3 - "build/signoff/$level$suffix/report.json" <<'PYTHON'
import collections
import json
import sys

try:
    with open(sys.argv[1], encoding="utf-8") as stream:
        checks = json.load(stream)["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"no report ({error.__class__.__name__})")
    sys.exit(0)
states = collections.Counter(check.get("status", "?") for check in checks.values())
missed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
print(", ".join(f"{count} {state}" for state, count in states.most_common())
      + (f" ({' '.join(missed)})" if missed else ""))
PYTHON
)
  record signoff $level$suffix "$figure" "${verdict:-ERROR}"
}

# BUILD AND SIGN-OFF
# Every stage runs again when its stamp changes, and the stamps hold the
# thread count, so the same count must be used as for the databases at hand.
# The bank's sign-off run goes on beside the top's flow, which needs only
# the bank's views and layout. The top's run comes last, since its levels
# check reads the bank's report.
built_wsf_bank=0
built_wsf_top=0
bank_signoff=""
if step build_lib flow lib && step build_synth flow synth-wsf_bank synth-wsf_top; then
  record build all "library and netlists" PASS
  if step build_wsf_bank flow eco-wsf_bank gds-wsf_bank views-wsf_bank; then
    built_wsf_bank=1
    record build wsf_bank "eco.odb, eco.v, eco.spef, final.gds, views" PASS
    step signoff_wsf_bank signoff run signoff/wsf_bank$suffix.toml -j "$cores" &
    bank_signoff=$!
    if step build_wsf_top flow final-wsf_top eco-wsf_top gds-wsf_top; then
      built_wsf_top=1
      record build wsf_top "eco.odb, eco.v, eco.spef, final.gds" PASS
    else
      record build wsf_top "exit $?, see $out/build_wsf_top.log" FAIL
    fi
  else
    record build wsf_bank "exit $?, see $out/build_wsf_bank.log" FAIL
  fi
else
  record build all "library or synthesis failed, see $out/build_lib.log and build_synth.log" FAIL
fi

if [ -n "$bank_signoff" ]; then
  wait "$bank_signoff"
  judge wsf_bank
else
  record signoff wsf_bank$suffix "not run, the level was not built" FAIL
fi
# The top's sign-off run goes on beside the own checks, which read only the
# built databases; its verdict is recorded after them.
top_signoff=""
if [ $built_wsf_top = 1 ]; then
  step signoff_wsf_top signoff run signoff/wsf_top$suffix.toml -j "$cores" &
  top_signoff=$!
fi

# OWN CHECKS
# check NAME LEVEL FIGURE TARGET [VARIABLE=VALUE...]
# FIGURE is a command that reads the check's log on its standard input.
check() {
  local name=$1
  local level=$2
  local figure=$3
  shift 3
  local log=$out/${name}_$level.log
  if step ${name}_$level flow WSF_OWN_CHECKS="$out/own_checks" "$@"; then
    record "$name" "$level" "$($figure < "$log")" PASS
  else
    local code
    code=$(recipe_status "$log")
    if [ "$code" = 1 ]; then
      record "$name" "$level" "$($figure < "$log")" FAIL
    else
      local reason
      reason=$(grep -v "^make\|^Warning\|^\[WARNING" "$log" | tail -1 | cut -c1-100)
      record "$name" "$level" "could not run (exit $code): $reason" FAIL
    fi
  fi
}

# FIGURES
# Each reads a check's log and gives its main figure.
joined() {
  paste -sd ";" - | sed "s/;/, /g"
}

excluded_figure() {
  sed -n "s|^.*/\([a-z]*\.[a-z]*\): \([0-9]*\) instances, \([0-9]*\) excluded$|\3 of \2 in \1|p" | joined
}

slvt_figure() {
  sed -n "s/^ *SLVT share *\([0-9.]*%\).*/\1 of the standard cells/p" | head -1
}

floorplan_figure() {
  sed -n -e "s/^.... utilization: \([0-9.]*%\) from .*; \([0-9.]*%\) placed.*/utilization \1, \2 routed/p" \
    -e "s/^info utilization: \([0-9.]*%\) placed.*/utilization \1 routed, banks as macros/p" \
    -e "s/^.... plain channels: \([0-9.]*\) and \([0-9.]*\) um .*/plain channels \1 and \2 um/p" \
    -e "s/^check_floorplan .*: FAIL (\(.*\))$/failed: \1/p" | joined
}

scan_figure() {
  awk '/^chain [0-9]+: [0-9]+ flops/ { chains++; flops += $3 }
       /passes through/ { through++ }
       /^SHIFT SIMULATION FAIL|^violation/ { failures++ }
       END { printf "%d chains shifted, %d flops", chains, flops
             if (through) printf ", %d traced through the banks", through
             if (failures) printf ", %d failures", failures }'
}

flat_figure() {
  awk '/^setup: worst slack/ { setup = $4 } /^hold: worst slack/ { hold = $4 }
       /^core_clk skew:/ { skew = skew (skew ? "/" : "") $3 }
       END { printf "setup %s ps, hold %s ps, core_clk skew %s ps", setup, hold, skew }'
}

spares_figure() {
  sed -n -e "s/^spare cells: \([0-9]*\) in \([0-9]*\) clusters, \([0-9.]*\) um2.*/\1 spares in \2 clusters, \3 um2/p" \
    -e "s/^largest distance: \([0-9.]*\) um, \(.*\) from [^ ]*, limit \([0-9.]*\) um$/largest distance \1 um (\2), limit \3 um/p" \
    -e "s/^no spare cell .*/no spare cell/p" | joined
}

spares_selftest_figure() {
  awk '/^[a-z_]+: exit |^spare list, / { expected++ } /^FAIL / { unexpected++ }
       END { printf "%d cases as expected, %d not", expected, unexpected }'
}

xcheck_figure() {
  sed -n "s/^core cycles checked \([0-9]*\), reg_clk cycles checked \([0-9]*\)$/\1 core_clk and \2 reg_clk cycles/p"
}

log_reset_figure() {
  awk '/^[0-9]+ points$/ { points += $1 } /^LOG RESET FAIL: [0-9]+ of [0-9]+ points/ { points += $6 }
       /^failing points:/ { failed = failed $0 }
       END { printf "%d reset points", points; if (failed) printf ", %s", failed }'
}

# CHECKS OF EACH LEVEL
for level in wsf_bank wsf_top; do
  built=built_$level
  if [ "${!built}" != 1 ]; then
    for name in excluded slvt floorplan scan_shift spares; do
      record $name $level "not run, the level was not built" FAIL
    done
    continue
  fi
  check excluded $level excluded_figure excluded-routed-$level
  check slvt $level slvt_figure slvt-routed-$level
  check floorplan $level floorplan_figure check-floorplan-routed-$level
  check scan_shift $level scan_figure scan-shift-routed-$level
  check spares $level spares_figure check-spares-$level
done

# SPARE CHECK ON ITS CASES
check spares selftest spares_selftest_figure check-spares-selftest

# FLAT TIMING AND FOUR-STATE RUN
if [ $built_wsf_bank = 1 ] && [ $built_wsf_top = 1 ]; then
  check flat_timing hierarchy flat_figure flat-timing
else
  record flat_timing hierarchy "not run, a level was not built" FAIL
fi

if XCHECK_OUT="$out/xcheck" step xcheck_rtl make xcheck; then
  record xcheck rtl "$(xcheck_figure < "$out/xcheck_rtl.log")" PASS
else
  record xcheck rtl "$(xcheck_figure < "$out/xcheck_rtl.log") (exit $(recipe_status "$out/xcheck_rtl.log"))" FAIL
fi

if LOG_RESET_OUT="$out/log_reset" step log_reset_rtl make log-reset; then
  record log_reset rtl "$(log_reset_figure < "$out/log_reset_rtl.log")" PASS
else
  record log_reset rtl "$(log_reset_figure < "$out/log_reset_rtl.log") (exit $(recipe_status "$out/log_reset_rtl.log"))" FAIL
fi

if [ -n "$top_signoff" ]; then
  wait "$top_signoff"
  judge wsf_top
else
  record signoff wsf_top$suffix "not run, the level was not built" FAIL
fi

# SUMMARY
{
  printf "\n%-12s %-10s %-8s %s\n" check level result figure
  for row in "${rows[@]}"; do
    IFS="|" read -r name level figure result <<< "$row"
    printf "%-12s %-10s %-8s %s\n" "$name" "$level" "$result" "$figure"
  done
  printf "\ngrade %s MHz, core_clk %s ps\n" "$WSF_GRADE" "$(tclsh scripts/grade.tcl "$WSF_GRADE" period_ps)"
  printf "commit %s%s, %d threads, wall time %d h %02d min\n" "$(git rev-parse --short HEAD)" \
    "$(git diff --quiet HEAD && echo "" || echo " (modified)")" "$threads" $(( SECONDS / 3600 )) $(( SECONDS % 3600 / 60 ))
  printf "make signoff: %s\n" "$([ $status = 0 ] && echo PASS || echo FAIL)"
} | tee "$out/summary.txt"
exit $status
