#!/bin/bash
# Fails on flow log lines of a listed kind: check_flow_logs.sh FAULT_LIST LOG...
set -u

fault_list=$1
shift
failed=0

for log in "$@"; do
  if [[ ! -s $log ]]; then
    echo "FAIL: $log is missing or empty"
    failed=1
  fi
done

while IFS=$'\t' read -r kind pattern; do
  if [[ -z $kind || $kind == \#* ]]; then
    continue
  fi
  matches=$(grep -H -n -E -- "$pattern" "$@" 2>/dev/null)
  if [[ -n $matches ]]; then
    echo "FAIL: $kind ($(wc -l <<< "$matches") lines)"
    head -5 <<< "$matches" | cut -c1-240
    failed=1
  else
    echo "ok: no $kind"
  fi
done < "$fault_list"

exit $failed
