#!/bin/sh
# Stage stamp by content

# Hash the named files, or the words that are no files, and rewrite the stamp only when the hash moves
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(for item in "$@"; do
  if [ -f "$item" ]; then
    sha256sum "$item"
  else
    echo "$item"
  fi
done | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp: $stamp has new inputs" >&2
fi
