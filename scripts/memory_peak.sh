#!/usr/bin/env bash
# Peak memory in use on the machine

set -euo pipefail
out=$1
peak=0

# Sample every five seconds until stopped
trap 'exit 0' TERM INT
while true; do
  used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo)
  if [ "$used" -gt "$peak" ]; then
    peak=$used
    echo "$((peak / 1048576)).$(((peak % 1048576) * 10 / 1048576)) GiB, sampled every 5 s" >"$out"
  fi
  sleep 5
done
