#!/bin/sh
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
mkdir -p "$work_dir"

# the pipeline model has a rule for every cycle, so a deadlock there is a cycle that changes nothing
deadlock_mode() {
    if [ "$1" = wsb_pipeline ]; then echo stuttering; else echo stuck; fi
}

status=0
for model in wsb_messages wsb_pipeline; do
    rumur --deadlock-detection "$(deadlock_mode $model)" --output "$work_dir/$model.c" "$model_dir/$model.m"
    cc -O2 -mcx16 -o "$work_dir/$model" "$work_dir/$model.c" -lpthread

    start=$(date +%s)
    if timeout 300 "$work_dir/$model" >"$work_dir/$model.log" 2>&1; then
        result=pass
    else
        result=fail
        status=1
    fi
    seconds=$(( $(date +%s) - start ))

    states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$work_dir/$model.log" | tail -n 1 | awk '{print $1}')
    if [ "$result" = pass ] && ! grep -q 'No error found' "$work_dir/$model.log"; then
        result=fail
        status=1
    fi
    echo "$model: $result, ${states:-no} states, ${seconds} s (log $work_dir/$model.log)"
    if [ "$result" = fail ]; then
        grep -A 3 'error trace for' "$work_dir/$model.log" || tail -n 5 "$work_dir/$model.log"
    fi
done

exit $status
