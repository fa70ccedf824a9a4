#!/usr/bin/env bash
# ==============================================================================
# run_stage.sh : run a flow stage when its inputs' content changed
# ==============================================================================
# Usage: flow/run_stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "run_stage: no command for $output" >&2; exit 2; }
shift

# Digest of inputs and command
listing=$(sha256sum "${inputs[@]}")
digest=$(printf '%s\n%s\n' "$listing" "$*" | sha256sum | cut -d' ' -f1)
stamp=$output.sha256

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "run_stage: $output is up to date"
  exit 0
fi

# Run and stamp
rm -f "$stamp"
mkdir -p "$(dirname "$output")"
"$@"
[ -f "$output" ] || { echo "run_stage: $output was not written" >&2; exit 1; }
echo "$digest" > "$stamp"
