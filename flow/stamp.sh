#!/bin/sh
# Content stamp of a stage's inputs

# Hash the tool versions, then each input file's name and content.
# Rewrite the stamp only when the hash changes, so make sees a new date
# exactly when some input's content changed.
stamp=$1
tools=$2
shift 2
hash=$( { printf '%s\n' "$tools"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  printf '%s\n' "$hash" > "$stamp"
  echo "Inputs changed: $stamp"
fi
