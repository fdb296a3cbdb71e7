#!/bin/sh
# run_proof.sh FOLDER SBY EXPECT SECONDS [TASK]
# EXPECT is pass for a proof and fail for a bad input, which must end in a
# failed or undecided proof. A time-out, an error or a missing summary line
# fails both.
set -u
folder=$1
job=$2
expect=$3
seconds=$4
task=${5:-}

cd "$folder" || exit 1
start=$(date +%s)
log=sby${task:+_$task}.log
timeout "$seconds" sby -f "$job" $task > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
summary=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
    echo "$folder: timed out after $seconds s"
    exit 1
fi
if [ -z "$summary" ]; then
    echo "$folder: no summary line from sby (exit $status)"
    exit 1
fi

case "$expect:$summary" in
    pass:*"DONE (PASS, rc=0)"*)
        test "$status" -eq 0 || exit 1
        echo "$folder${task:+ $task}: proved in $elapsed s" ;;
    fail:*"DONE (FAIL, rc=2)"*|fail:*"DONE (UNKNOWN, rc=4)"*)
        echo "$folder${task:+ $task}: bad input rejected in $elapsed s ($summary)"
        grep -m 2 'failed assertion' "$log" ;;
    *)
        echo "$folder: expected $expect, got: $summary"
        exit 1 ;;
esac
