#!/usr/bin/env bash
# ----------------------------------------------------------------
# check_stage_log.sh
# Fails a layout stage whose constraints matched nothing
# ----------------------------------------------------------------
#
# A constraint whose object list is empty is only a warning to the
# layout tool (STA-0349 to STA-0366 "not found", STA-0473 "does
# nothing"). The flow treats it as an error.

set -uo pipefail

log="$1"
if [ ! -s "$log" ]; then
    echo "stage log $log is missing or empty"
    exit 1
fi

unmatched=$(grep -E '^\[WARNING STA-0(349|35[0-9]|36[0-6])\] .* not found\.|^\[WARNING STA-0473\]' "$log")
if [ -n "$unmatched" ]; then
    echo "constraints that match nothing, in $log:"
    echo "$unmatched" | head -20
    exit 1
fi
exit 0
