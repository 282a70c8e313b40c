#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
export NUM_THREADS=${NUM_THREADS:-8}
mkdir -p build/ci

# FUNCTION CHECKS
# The bench, its figures and the mutants run beside the flow.
signoff run signoff/wsf_top.toml --only lock,design,bench,coverage,mutants -j ${SIGNOFF_CORES:-6} --out build/ci/top_function \
  > build/ci/top_function.log 2>&1 &
function_job=$!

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

status=0
wait $function_job || status=$?
tail -40 build/ci/top_function.log
exit $status
