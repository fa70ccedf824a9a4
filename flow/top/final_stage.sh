#!/usr/bin/env bash
# ==============================================================================
# final_stage.sh : the top's final stage, whose slew misses go to the ECO
# ==============================================================================
# Usage: flow/top/final_stage.sh COMMAND...
# flow/final.tcl fails on any pin over the slew or capacitance limit, after
# it has written the database. The routed top goes on to its ECO stage
# (flow/top/eco_hold.tcl), which mends those pins and fails on any that
# remain, so at the top that one error lets the stage pass with a note.
# Any other error fails it.
set -uo pipefail
messages=$(mktemp)
trap 'rm -f "$messages"' EXIT
# openroad prints a script's error on its standard output
"$@" 2>&1 | tee "$messages"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ]; then
  if [ "$(grep -c '^Error' "$messages")" = 1 ] &&
     grep -q '^Error: final.tcl, [0-9]* final: [0-9]* pins over the slew or capacitance limit$' "$messages"; then
    echo "final_stage: $(sed -n 's/^Error: final.tcl, [0-9]* final: //p' "$messages"), left to the ECO stage"
    exit 0
  fi
fi
exit $status
