#!/bin/bash
# Run one stage of the flow into its log

results=$1
stage=$2
shift 2
log=$results/$stage.log
echo "Running $stage in $results"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "Failed $stage in $results, see $log"
  exit 1
fi
echo "Finished $stage in $results in $(( $(date +%s) - start )) s"
