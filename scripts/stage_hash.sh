#!/bin/sh
set -eu

hash_file=$1
shift

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stage_hash: missing input $input" >&2
    exit 1
  fi
done

# The file is rewritten only when the inputs' content changes, so that
# make, which compares dates, reruns a stage exactly then.
digest=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$hash_file" ] || [ "$(cat "$hash_file")" != "$digest" ]; then
  mkdir -p "$(dirname "$hash_file")"
  echo "$digest" > "$hash_file"
fi
