#!/bin/bash
# Judges the overflow that a global-route log gives: route_overflow.sh LOG LABEL OUT
set -u
log=$1
label=$2
out=$3

line=$(grep -h "^congestion overflow: " "$log")
if [[ -z $line || $(wc -l <<< "$line") -ne 1 ]]; then
  echo "FAIL: no single global-route figure for the $label in $log" | tee "$out"
  exit 1
fi
tracks=$(sed -n 's/^congestion overflow: \([0-9][0-9.]*\) tracks in \([0-9][0-9]*\) gcells$/\1/p' <<< "$line")
if [[ -z $tracks ]]; then
  echo "FAIL: unparsed line: $line" | tee "$out"
  exit 1
fi

echo "$label: $line" > "$out"
if awk -v t="$tracks" 'BEGIN { exit !(t > 0) }'; then
  echo "FAIL: $label: $tracks tracks of overflow" | tee -a "$out"
  exit 1
fi
echo "ok: $label: no overflow" | tee -a "$out"
