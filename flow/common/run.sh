#!/bin/bash
# run.sh LOG COMMAND...: runs a tool with its output in LOG, prints the run
# time, and shows the end of the log when the tool fails.
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "FAILED after ${seconds} s: $* (log $log)"
  exit $status
fi
echo "done in ${seconds} s: $log"
