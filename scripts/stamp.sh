#!/usr/bin/env bash
# ============================================================================
# stamp.sh  Reruns a step only when its inputs' content changes
# ============================================================================
#
# Usage: scripts/stamp.sh STAMP INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stamp.sh: no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [[ ! -r $input ]]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

# The command line is part of the hash, so a changed setting reruns the step
hash=$( { sha256sum "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stamp.sh: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$SECONDS
"$@"
echo "$hash" > "$stamp"
echo "stamp.sh: $(basename "$stamp" .stamp) done in $((SECONDS - start)) s"
