#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-8}
# The flow and the checks below run at the 1,100 MHz grade, the 1,200 MHz
# grade's function checks beside them.
export WSF_GRADE=1100
mkdir -p build/ci

# DESIGN FILES OF THE SPEED GRADES
python3 scripts/grade_designs.py --check

# FUNCTION CHECKS
# The bench, its figures and the mutants run beside the flow.
signoff run signoff/wsf_top.toml --only lock,design,bench,coverage,mutants -j ${SIGNOFF_CORES:-6} --out build/ci/top_function \
  > build/ci/top_function.log 2>&1 &
function_job=$!
# The testbench at the 1,200 MHz grade's period, from its own design file
signoff run signoff/wsf_top_1200.toml --only lock,design,bench -j 2 --out build/ci/top_1200_function \
  > build/ci/top_1200_function.log 2>&1 &
function_1200_job=$!

# BANK FLOW TO PLACEMENT
make lib
make synth-wsf_bank
make place-wsf_bank
scripts/check_stage.sh wsf_bank place constraints/wsf_bank_func.sdc
make check-floorplan-wsf_bank
python3 scripts/count_excluded.py build/wsf_bank/place.odb
python3 scripts/slvt_share.py build/wsf_bank/place.odb

# EARLY SIGN-OFF OF EVERY LEVEL
signoff run signoff/wsf_bank.toml --early build/wsf_bank/place.odb
make synth-wsf_top
signoff run signoff/wsf_top.toml --early build/wsf_top/synth.v

# FOUR-STATE RUN
make xcheck

# LOGS ACROSS A CORE RESET
make log-reset

status=0
wait $function_job || status=$?
tail -40 build/ci/top_function.log
wait $function_1200_job || status=$?
tail -20 build/ci/top_1200_function.log
exit $status
