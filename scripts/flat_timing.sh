#!/bin/bash
# usage: scripts/flat_timing.sh OUT_DIR SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF
# STA_TOOL names the timer (OpenROAD by default), THREADS its threads.
set -uo pipefail
out_dir=$1
export SLICE_NETLIST=$2 TOP_NETLIST=$3 SLICE_SPEF=$4 TOP_SPEF=$5
export PLATFORM_DIR=${PLATFORM_DIR:?} MACROS=${MACROS:?} OUT_DIR=$out_dir
sta_tool=${STA_TOOL:-openroad}
threads=${THREADS:-4}
mkdir -p $out_dir

# One session for each mode and corner: setup at the slow corner and hold at
# the fast one, with the clock figures in the functional sessions.
passed=0
failed=0
for mode in func shift capture mbist; do
  for corner in slow fast; do
    log=$out_dir/${mode}_${corner}.log
    MODE=$mode CORNER=$corner /usr/bin/time -f "%e s, %M kB" -o $out_dir/${mode}_${corner}.usage \
      $sta_tool -threads $threads -no_splash -exit scripts/flat_timing.tcl > $log 2>&1
    grep -E "^(PASS|FAIL) " $log
    session_passed=$(grep -c "^PASS " $log)
    session_failed=$(grep -c "^FAIL " $log)
    if ! grep -q "^flat timing $mode $corner check: " $log; then
      echo "FAIL session/$mode/$corner ended without its summary: $(grep -m1 -E "Error|ERROR" $log)"
      session_failed=$((session_failed + 1))
    fi
    passed=$((passed + session_passed))
    failed=$((failed + session_failed))
  done
done
echo "flat timing check: $passed passed, $failed failed"
[ $failed -eq 0 ]
