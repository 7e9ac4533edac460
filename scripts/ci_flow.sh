#!/usr/bin/env bash
# Partition through global placement with its checks, and early sign-off of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
BUILD=${BUILD:-build/flow}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
partition=$BUILD/cpr_subcarrier
results=$partition/results/asap7/cpr_subcarrier/base
placed=$results/3_place.odb
failures=0

result() {
  local status=$1 name=$2
  if [ "$status" -eq 0 ]; then
    echo "ci-flow pass: $name"
  else
    echo "ci-flow FAIL: $name"
    failures=$((failures + 1))
  fi
}

# partition through global placement
start=$(date +%s)
make --no-print-directory place-cpr_subcarrier NUM_CORES="$NUM_CORES" BUILD="$BUILD"
echo "ci-flow: partition placed in $(( $(date +%s) - start )) s"

# constraints and supplies
log=$partition/check_placed.log
status=0
make --no-print-directory run-cpr_subcarrier NUM_CORES="$NUM_CORES" BUILD="$BUILD" SCRIPT=scripts/check_placed.tcl \
  ARGS='CORNERS=slow CHECK_STAGE=3_place' > "$log" 2>&1 || status=$?
grep -E '^(pass|FAIL)  ' "$log" || true
result $status "endpoints constrained, supplies joined"
unmatched=$(sed -n '/=== constraints begin/,/=== constraints end/p' "$log" | grep -c 'not found' || true)
sed -n '/=== constraints begin/,/=== constraints end/p' "$log" | grep 'not found' || true
result $(( unmatched > 0 )) "every SDC name matches ($unmatched unmatched)"

# floorplan, macros and scan chains
status=0
CHECK_LEVEL=cpr_subcarrier CHECK_INPUT=$placed openroad -exit -no_init -threads "$NUM_CORES" \
  scripts/check_floorplan.tcl > $partition/check_floorplan.log 2>&1 || status=$?
grep -E '^(pass|FAIL)  ' $partition/check_floorplan.log || true
result $status "partition floorplan targets"

# floorplan check must fail on a pin moved to the wrong edge
status=0
PARTITION_BUILD=$partition openroad -exit -no_init tests/cases/floorplan_pin_on_wrong_edge.tcl \
  > $partition/wrong_edge.log 2>&1 || status=$?
result $status "wrong-edge case written"
status=0
CHECK_LEVEL=cpr_subcarrier CHECK_INPUT=$partition/wrong_edge.def openroad -exit -no_init \
  scripts/check_floorplan.tcl > $partition/check_wrong_edge.log 2>&1 || status=$?
grep -E '^FAIL  ' $partition/check_wrong_edge.log || true
caught=$(grep -c '^FAIL  pins sym_valid_in' $partition/check_wrong_edge.log || true)
result $(( status == 0 || caught == 0 )) "floorplan check catches the pin on the wrong edge"

# early sign-off of each level
status=0
signoff run signoff/cpr_subcarrier.toml --early "$placed" || status=$?
result $status "signoff --early cpr_subcarrier"
make --no-print-directory synth-sarnen_cpr NUM_CORES="$NUM_CORES" BUILD="$BUILD"
status=0
signoff run signoff/sarnen_cpr.toml --early $BUILD/sarnen_cpr/results/asap7/sarnen_cpr/base/1_2_yosys.v \
  || status=$?
result $status "signoff --early sarnen_cpr"

echo "ci-flow: $(( $(date +%s) - start )) s, $failures failed"
[ "$failures" -eq 0 ]
