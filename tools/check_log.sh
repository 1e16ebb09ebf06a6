#!/bin/bash
# Usage: tools/check_log.sh LOG
log=$1
patterns=(
  '\[WARNING STA-[0-9]+\]'
  '\[SDC-002\]'
  '^\[ERROR '
  '^Error: '
)
status=0
for pattern in "${patterns[@]}"; do
  if grep -qE "$pattern" "$log"; then
    grep -E "$pattern" "$log" | head -5 >&2
    status=1
  fi
done
if [ $status -ne 0 ]; then echo "$log: failed the log check" >&2; fi
exit $status
