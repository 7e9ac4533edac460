#!/usr/bin/env bash
# The test command: model tests, sign-off's function checks of the top, the partition and the tapeout revision, the
# partition's flow through placement and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export OMP_NUM_THREADS=2
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1 log=build/ci/$1.log
  shift
  local start=$SECONDS status=0
  "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), exit $status, last lines of $log:"
    tail -n 20 "$log"
  fi
}

# The function checks run beside the partition's placement, on their own cores.
# The tapeout and metal fix revisions' runs on their patched copies, which make
# writes first, share the placement's cores once that has ended.
function_checks() {
  signoff run signoff/sarnen_cpr.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top &&
    signoff run signoff/cpr_subcarrier.toml --only lock,design,bench -j 6 --out build/ci/signoff_partition
}

snapshot_checks() {
  signoff run signoff/sarnen_cpr_snapshot.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/ci/signoff_snapshot
}

metal_fix_checks() {
  signoff run signoff/sarnen_cpr_metal_fix.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/ci/signoff_metal_fix
}

step model python3 -m unittest discover -s model -p 'test_*.py'
step snapshot-model make --no-print-directory snapshot-model-test
step metal-fix-model make --no-print-directory metal-fix-model-test
function_checks > build/ci/function.log 2>&1 &
function_pid=$!
step flow env NUM_CORES=8 scripts/ci_flow.sh
step sources make --no-print-directory snapshot-src metal-fix-src
metal_fix_checks > build/ci/metal-fix-function.log 2>&1 &
metal_fix_pid=$!
step snapshot-function snapshot_checks
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail |error ' build/ci/snapshot-function.log
status=0
wait $metal_fix_pid || status=$?
if [ $status -eq 0 ]; then
  passed=$((passed + 1))
  echo "pass  metal-fix-function"
else
  failed=$((failed + 1))
  echo "FAIL  metal-fix-function, exit $status:"
fi
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail |error ' build/ci/metal-fix-function.log
status=0
wait $function_pid || status=$?
if [ $status -eq 0 ]; then
  passed=$((passed + 1))
  echo "pass  signoff function checks"
else
  failed=$((failed + 1))
  echo "FAIL  signoff function checks, exit $status:"
fi
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail |error ' build/ci/function.log

step reset-x make -f checks.mk check-reset-x
step loop make -f checks.mk check-loop
step snapshot-reset-x make -f checks.mk check-reset-x CHECK_DESIGN=eco/snapshot/design.json
step snapshot-loop make -f checks.mk check-loop CHECK_DESIGN=eco/snapshot/design.json
step metal-fix-reset-x make -f checks.mk check-reset-x CHECK_DESIGN=eco/metal_fix/design.json
step metal-fix-loop make -f checks.mk check-loop CHECK_DESIGN=eco/metal_fix/design.json
step scan-partition make -f checks.mk check-scan-cpr_subcarrier
step checks-selftest make -f checks.mk check-selftest
step snapshot-keep-selftest make -f checks.mk check-snapshot-keep-selftest
step views-selftest make views-selftest

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
