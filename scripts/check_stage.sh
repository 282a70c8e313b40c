#!/bin/bash
# usage: scripts/check_stage.sh LEVEL STAGE SDC...
set -u
level=$1
stage=$2
shift 2
status=0
mkdir -p ${WSF_BUILD:-build}/$level/reports
for sdc in "$@"; do
  log=${WSF_BUILD:-build}/$level/reports/check_stage.$stage.$(basename $sdc .sdc).log
  if [ ! -f "$sdc" ]; then
    echo "check_stage: $sdc is missing"
    exit 2
  fi
  CHECK_LEVEL=$level CHECK_STAGE=$stage CHECK_SDC=$sdc \
    timeout 1200 openroad -no_init -no_splash -exit scripts/check_stage.tcl > $log 2>&1
  result=$?
  grep -h "^unconstrained\|^macro\|^supply\|^unconnected\|^check_stage" $log
  if [ $result -ne 0 ]; then
    echo "check_stage: $sdc failed (exit $result), see $log"
    status=1
  fi

  # A constraint that matches nothing is only a warning in the timer.
  if grep -h "STA-0366\|STA-0367\|STA-0368\|not found" $log; then
    echo "check_stage: $sdc names objects that do not exist"
    status=1
  fi
  if ! grep -q "^check_stage $level $stage: PASS" $log && [ $result -eq 0 ]; then
    echo "check_stage: no verdict in $log"
    status=2
  fi
done
exit $status
