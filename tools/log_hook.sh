#!/bin/sh
# ============================================================================
# log_hook.sh
# Fails a layout run on unmatched constraint names
# ============================================================================
log=$1

# Object queries that find nothing are only warnings in the tool.
if grep -E "STA-0(3[4-7][0-9]|47[0-9])|not found" "$log" | grep -v "^\s*$" > "$log.unmatched"; then
  echo "$log: a constraint matched nothing"
  cat "$log.unmatched"
  exit 1
fi
rm -f "$log.unmatched"
