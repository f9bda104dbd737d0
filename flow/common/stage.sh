#!/bin/sh
# Content-stamped flow stage
#
# Usage: stage.sh NAME STAMP INPUT... -- COMMAND...
# The stage runs only when the hash of its inputs' contents and of its own
# command line differs from the one recorded in STAMP by its last good run.

set -eu
name=$1
stamp=$2
shift 2

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ $# -gt 0 ] && shift

# hash inputs and command
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
digest=$( { printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, skipped"
  exit 0
fi

# run and record
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "$name: running"
start=$(date +%s)
"$@"
echo "$digest" > "$stamp"
seconds=$(( $(date +%s) - start ))
echo "$name: done in $seconds s"

# log the wall time of every run of the stage
echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) $name $seconds s" >> "${STAGE_TIMES:-/dev/null}"
