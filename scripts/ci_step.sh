#!/usr/bin/env bash
# Timed CI step
set -uo pipefail

name=$1
shift
folder=build/ci
log=$folder/$name.log
mkdir -p "$folder"

# Print through a lock, so that steps which end together keep their lines apart
say() {
  flock "$folder/print.lock" cat
}

# Announce the step
start=$(date +%s)
echo "ci: step $name started $(date -d "@$start" +%T)" | say

# Run it into its own log
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Record its start, length and exit status for the table at the end
echo "$start $name $(date -d "@$start" +%T) $seconds $status" >> "$folder/steps.txt"

# Print its log and its length in one piece
{
  echo "ci: step $name log follows ($log)"
  cat "$log"
  echo "ci: step $name ended after $seconds s, exit $status"
} | say
exit "$status"
