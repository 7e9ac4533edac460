#!/usr/bin/env bash
# Rewrites a stage's stamp only when the hash of its inputs changes
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

hash=$(
  for input in "$@"; do
    case $input in
      setting:*)
        printf '%s\n' "$input"
        ;;
      *)
        if [ ! -f "$input" ]; then
          echo "stamp.sh: missing input $input for $stamp" >&2
          exit 1
        fi
        printf '== %s\n' "$input"
        cat "$input"
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
