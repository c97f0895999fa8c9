#!/bin/sh
# ============================================================================
# log_hook.sh
# Fails a run on constraints that match nothing
# ============================================================================
log=$1

# Object queries that find nothing are only warnings in both tools.
if grep -E "STA-0(3[4-7][0-9]|47[0-9])|SDC-002|not found" "$log" | grep -v "^\s*$" > "$log.unmatched"; then
  echo "$log: a constraint matched nothing"
  cat "$log.unmatched"
  exit 1
fi
rm -f "$log.unmatched"
