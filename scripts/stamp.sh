#!/bin/sh
set -e
if [ $# -lt 2 ]; then
  echo "usage: stamp.sh STAMP INPUT..." >&2
  exit 2
fi
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

# The stamp is rewritten only when the checksums differ, so its date moves with content alone.
sums=$(md5sum "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sums" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$sums" > "$stamp"
  echo "stamp: $(basename "$stamp" .stamp) inputs changed"
fi
