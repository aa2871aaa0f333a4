#!/usr/bin/env bash
# Content stamp for make
set -euo pipefail

# Rewrite the stamp only when the hash of the inputs changes, so that make
# redoes a stage on new content and never on a new date alone.
stamp=${1:?usage: stamp.sh STAMP INPUT...}
shift
digest=$(
  for input in "$@"; do
    if [[ $input == *=* ]]; then
      printf 'value %s\n' "$input"
    elif [[ -f $input ]]; then
      printf 'file %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    else
      echo "stamp: missing input $input" >&2
      exit 1
    fi
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
  echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
