#!/usr/bin/env bash
# ============================================================================
# check_log.sh
# Fails a flow stage on warnings that sign-off rejects
# ============================================================================
set -euo pipefail

log="$1"
if [ ! -s "$log" ]; then
  echo "check_log: $log is missing or empty"
  exit 1
fi

# constraints that match nothing, unplaced or illegal objects, open supplies
patterns=(
  'STA-0[0-9]*.*not found'
  'STA-0[0-9]*.*no valid objects'
  '\[ERROR'
  'PDN-0[0-9]*.*(not connected|unconnected|floating)'
  'flow-check: FAIL'
)

status=0
for pattern in "${patterns[@]}"; do
  if grep -E -n "$pattern" "$log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "check_log: $log has the problems listed above"
fi
exit $status
