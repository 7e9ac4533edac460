#!/usr/bin/env bash
# Index of one revision's hand-off views: views_index.sh REVISION FOLDER RESULTS [RUN]
set -euo pipefail

revision=$1
folder=$2
results=$3
run=${4:-}
level=$(cd "$results/../../../.." && pwd)

stamp="no stamp"
if [ -f "$level/stamps/final.hash" ]; then
  stamp="final stage hash $(cut -c1-12 "$level/stamps/final.hash")"
fi
commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with local changes"
fi

# clock insertion of a model, clk port to registers: min and max, rising edge
insertion() {
  local values
  values=$(for type in min_clock_tree_path max_clock_tree_path; do
    awk -v type="$type" '
      /timing_type/ { current = $3; sub(/;/, "", current) }
      current == type && /values/ { gsub(/[^0-9.-]/, ""); print; exit }' "$1"
  done)
  if [ "$(echo "$values" | wc -w)" -ne 2 ]; then
    echo "views_index.sh: no clock tree paths in $1" >&2
    exit 1
  fi
  echo "$values" | xargs printf '%.1f ps to %.1f ps'
}

declare -A content=(
  [sarnen_cpr.gds]="layout (6_final.gds) with the partitions' layout merged in"
  [sarnen_cpr.lef]="abstract: pins, M1 to M6 obstructed, M7 obstructed on the block's own tracks"
  [sarnen_cpr_slow.lib]="timing model, SS"
  [sarnen_cpr_typical.lib]="timing model, TT"
  [sarnen_cpr_fast.lib]="timing model, FF"
  [sarnen_cpr.v]="netlist (6_final.v)"
  [sarnen_cpr.spef]="parasitics of the top's own nets, for SS, TT and FF"
  [sarnen_cpr.func.sdc]="constraints, functional mode"
  [sarnen_cpr.shift.sdc]="constraints, scan shift mode"
)
order="sarnen_cpr.gds sarnen_cpr.lef sarnen_cpr_slow.lib sarnen_cpr_typical.lib sarnen_cpr_fast.lib
  sarnen_cpr.v sarnen_cpr.spef sarnen_cpr.func.sdc sarnen_cpr.shift.sdc"

cat <<EOF
Sarnen-CPR top (sarnen_cpr), $revision revision: views for chip integration

Written by make views-$revision on $(date -u '+%Y-%m-%d %H:%M UTC') from checkout $commit.
Source: $results
Flow run: ${run:-not named}, $stamp.

File                          Bytes  Content
EOF
for file in $order; do
  if [ ! -f "$folder/$file" ]; then
    echo "views_index.sh: $folder/$file is missing" >&2
    exit 1
  fi
  printf '%-22s %12s  %s\n' "$file" "$(stat -c %s "$folder/$file")" "${content[$file]}"
done
printf '%-22s %12s  %s\n' "logs/" "" "the sessions' logs"

cat <<EOF

Abstract
The chip keeps every third M7 track over the block for its own nets, at x = 0.144 + 0.192 k um from the
block's origin. The LEF leaves those tracks open and obstructs each of the block's other M7 tracks as a wire
of minimum width, because a wider obstruction would call for wide-metal spacing to the kept track. With
the block's origin on the 0.064 um M7 grid and no mirror in x (R0 or MX), the kept tracks lie on the chip's
M7 tracks. The supply pins are the block's M7 straps (VDD, VSS).

Timing models
Each model was written in a session of its own corner from the functional constraints without input drivers,
on the extracted layout. The partitions enter through their own models. The models carry no on-chip
variation: write_timing_model leaves out the constraints' derates, so the chip's own derates apply to them.
Arcs through the deskew register files rest on the kit's typical-only model and are estimates. Clock
insertion delay, clk port to registers, min to max on the rising edge:
  SS  $(insertion "$folder/sarnen_cpr_slow.lib")
  TT  $(insertion "$folder/sarnen_cpr_typical.lib")
  FF  $(insertion "$folder/sarnen_cpr_fast.lib")

Netlist and parasitics
The netlist instantiates the four partitions (cpr_subcarrier) and the register files (fakeregfile_128x64)
as macros. The SPEF holds the top's own nets, extracted with the kit's only rule set, which sign-off applies
at every corner, so the same file serves SS, TT and FF. The partitions' nets are in their own run's SPEF.

Constraints
The constraints of record (flow/constraints/sarnen_cpr.func.sdc and .shift.sdc) source a procedure file of
the sign-off tool, which places each port budget against the register nearest the mean clock arrival. The
files here were written with write_sdc after those constraints were read on this layout as sign-off reads
them, with all three corners loaded, so they need no other file. Each budget names that register's clock
pin as its reference pin. Clocks are propagated, times are in ps and capacitances in fF.
EOF
