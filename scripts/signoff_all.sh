#!/usr/bin/env bash
# Sign-off of the partition and the four revisions of the top, and the own checks on the final layouts of one build folder
set -uo pipefail
cd "$(dirname "$0")/.."

# The phase "levels" judges the partition, the base and the outline change,
# "changes" the tapeout and metal fix revisions, and "all" both in turn.
# SIGNOFF_RUN=0 runs the own checks alone, on the sign-off reports already in
# build/signoff.
flow=${1:-build/flow}
phase=${2:-all}
jobs=${SIGNOFF_JOBS:-8}
case $phase in
  all)
    status=0
    "$0" "$flow" levels || status=1
    "$0" "$flow" changes || status=1
    exit $status
    ;;
  levels)
    configs=(cpr_subcarrier sarnen_cpr sarnen_cpr_shrunk)
    levels=(sarnen_cpr sarnen_cpr_shrunk)
    ;;
  changes)
    configs=(sarnen_cpr_snapshot sarnen_cpr_metal_fix)
    levels=(sarnen_cpr_snapshot sarnen_cpr_metal_fix)
    ;;
  *)
    echo "signoff_all: unknown phase $phase"
    exit 2
    ;;
esac
mkdir -p runs build/signoff
failures=()

# each configuration in full
# The partition runs first and into the command's default folder, because the
# top's levels check looks for its run in build/signoff/cpr_subcarrier. Only
# SIGNOFF PASS counts: OPEN means that items on the pending list still fail.
[ "${SIGNOFF_RUN:-1}" = 0 ] && configs=()
for config in "${configs[@]}"; do
  out=build/signoff/$config
  log=build/signoff/$config.log
  status=0
  signoff run signoff/$config.toml -D flow="$flow" -j "$jobs" --out "$out" --record > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  {
    echo "signoff run signoff/$config.toml -D flow=$flow --out $out, exit $status"
    grep -E '^(FAIL|ERROR|OPEN|SIGNOFF)|^ *(fail|error) ' "$log"
  } > runs/signoff_$config.txt
  cat runs/signoff_$config.txt
  if [ $status -ne 0 ] || [[ $verdict != "SIGNOFF PASS"* ]]; then
    failures+=("signoff $config: ${verdict:-no verdict}, exit $status")
  fi
done

# own checks
# Each entry is a revision, then a target of checks.mk with its settings.
# The partition's checks and those on the RTL hold for the base and the outline
# change. The tapeout revision's RTL checks read its patched RTL.
checks=()
if [ "$phase" = levels ]; then
  checks+=(
    "both check-reset-x"
    "both check-loop"
    "both check-scan-cpr_subcarrier SCAN_STAGE=6_final SCAN_FLOW=$flow"
    "both check-final-cpr_subcarrier FINAL_FLOW=$flow"
  )
else
  checks+=(
    "sarnen_cpr_snapshot check-reset-x CHECK_DESIGN=eco/snapshot/design.json"
    "sarnen_cpr_snapshot check-loop CHECK_DESIGN=eco/snapshot/design.json"
    "sarnen_cpr_metal_fix check-reset-x CHECK_DESIGN=eco/metal_fix/design.json"
    "sarnen_cpr_metal_fix check-loop CHECK_DESIGN=eco/metal_fix/design.json"
  )
fi
for level in "${levels[@]}"; do
  checks+=(
    "$level check-loop-netlist SCAN_STAGE=6_final SCAN_FLOW=$flow TOP_LEVEL=$level"
    "$level check-scan-sarnen_cpr SCAN_STAGE=6_final SCAN_FLOW=$flow TOP_LEVEL=$level"
    "$level check-flat-timing FLAT_FLOW=$flow TOP_LEVEL=$level"
    "$level check-clock-levels FLAT_FLOW=$flow TOP_LEVEL=$level"
    "$level check-final-sarnen_cpr FINAL_FLOW=$flow TOP_LEVEL=$level"
    "$level check-ir-sum IR_TOP_REPORT=build/signoff/$level/report.json TOP_LEVEL=$level"
    "$level check-power-sources TOP_LEVEL=$level"
  )
done
if [ "$phase" = levels ]; then
  checks+=(
    "sarnen_cpr_shrunk check-pins-shrunk FINAL_FLOW=$flow"
    "sarnen_cpr_shrunk check-pins-shrunk-selftest FINAL_FLOW=$flow"
  )
else
  checks+=(
    "sarnen_cpr_snapshot check-pins-snapshot FINAL_FLOW=$flow"
    "sarnen_cpr_snapshot check-pins-snapshot-selftest FINAL_FLOW=$flow"
    "sarnen_cpr_snapshot check-snapshot-keep FINAL_FLOW=$flow"
    "sarnen_cpr_snapshot check-snapshot-keep-selftest"
    "sarnen_cpr_snapshot check-spares-tapeout FINAL_FLOW=$flow"
    "sarnen_cpr_snapshot check-spares-selftest FINAL_FLOW=$flow"
    "sarnen_cpr_metal_fix check-pins-metal-fix FINAL_FLOW=$flow"
    "sarnen_cpr_metal_fix check-spares-metal-fix FINAL_FLOW=$flow"
  )
fi

own=runs/own_checks_$phase.txt
: > "$own"
for entry in "${checks[@]}"; do
  read -r revision target settings <<< "$entry"
  mkdir -p build/signoff/own_checks/$revision
  log=build/signoff/own_checks/$revision/$target.log
  status=0
  read -r -a words <<< "$target ${settings:-}"
  make --no-print-directory -f checks.mk "${words[@]}" > "$log" 2>&1 || status=$?
  line="$revision: $target${settings:+ $settings}"
  if [ $status -eq 0 ]; then
    echo "pass  $line" >> "$own"
  else
    echo "FAIL  $line, exit $status" >> "$own"
    failures+=("$revision: $target, exit $status")
  fi
  grep -E '^(pass|PASS|miss|FAIL|ERROR)[ :]|^[a-z_ ]+: (PASS|FAIL|ERROR)|could not run|\*\*\* .*Error [0-9]+$' "$log" \
    | sed 's/^/      /' >> "$own"
done
cat "$own"

if [ ${#failures[@]} -ne 0 ]; then
  echo "signoff_all: FAIL, ${#failures[@]} not passed:"
  printf '  %s\n' "${failures[@]}"
  exit 1
fi
echo "signoff_all: PASS, every sign-off run and own check of the phase $phase passed"
