#!/usr/bin/env bash
# Sign-off of both levels and the own checks on the final layouts of one build folder
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${1:-build/flow}
jobs=${SIGNOFF_JOBS:-8}
mkdir -p runs build/signoff
failed=0

# each level in full
for level in cpr_subcarrier sarnen_cpr; do
  log=build/signoff/$level.log
  status=0
  signoff run signoff/$level.toml -D flow=$flow -j "$jobs" --record > "$log" 2>&1 || status=$?
  {
    echo "signoff run signoff/$level.toml -D flow=$flow, exit $status"
    grep -E '^(FAIL|ERROR|OPEN|SIGNOFF)|^ *(fail|error) ' "$log"
  } > runs/signoff_$level.txt
  cat runs/signoff_$level.txt
  [ $status -eq 0 ] || failed=1
done

# own checks
checks=(
  "check-reset-x"
  "check-loop"
  "check-loop-netlist SCAN_STAGE=6_final SCAN_FLOW=$flow"
  "check-scan-cpr_subcarrier SCAN_STAGE=6_final SCAN_FLOW=$flow"
  "check-scan-sarnen_cpr SCAN_STAGE=6_final SCAN_FLOW=$flow"
  "check-flat-timing FLAT_FLOW=$flow"
  "check-clock-levels FLAT_FLOW=$flow"
  "check-final-cpr_subcarrier FINAL_FLOW=$flow"
  "check-final-sarnen_cpr FINAL_FLOW=$flow"
  "check-ir-sum"
  "check-power-sources"
)
: > runs/own_checks.txt
for entry in "${checks[@]}"; do
  read -r -a words <<< "$entry"
  log=build/signoff/${words[0]}.log
  status=0
  make --no-print-directory -f checks.mk "${words[@]}" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "pass  $entry" >> runs/own_checks.txt
  else
    echo "FAIL  $entry, exit $status" >> runs/own_checks.txt
    failed=1
  fi
  grep -E '^(pass|PASS|miss|FAIL|ERROR)[ :]|check_[a-z_]*: (PASS|FAIL|ERROR)' "$log" | sed 's/^/      /' >> runs/own_checks.txt
done
cat runs/own_checks.txt
exit $failed
