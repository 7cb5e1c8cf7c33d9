#!/usr/bin/env bash
# Stage input key

# The key file is rewritten only when the content of the inputs changes,
# so make's date comparison follows content rather than file dates.
set -euo pipefail
key_file=$1
shift

key=$(
  for item in "$@"; do
    if [ -f "$item" ]; then
      printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
    else
      printf 'value %s\n' "$item"
    fi
  done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$(cat "$key_file")" != "$key" ]; then
  echo "$key" > "$key_file"
  echo "Inputs of $key_file changed"
fi
