#!/bin/bash
# Rebuilds every level from the checkout to GDS, runs the sign-off command
# whole on the slice and then the top, with their figures recorded, and the
# project's own checks on the final netlists. Each step's verdict is printed; the script
# fails when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
mkdir -p $out
failed=0

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > $out/$name.log 2>&1; then
    echo "ok   $name"
  else
    echo "FAIL $name (log in $out/$name.log)"
    tail -5 $out/$name.log
    failed=$((failed + 1))
  fi
}

# slice to GDS and views, then its whole sign-off
run wsb_slice_layout make wsb_slice_final wsb_slice_views
run wsb_slice_signoff signoff run signoff/wsb_slice.toml -j 5 --record

# Top on the slice's final abstract and views, then its sign-off in two
# runs: every check but DRC on two cores, whose peak came near the machine's
# 47 GB, and DRC alone, which is most of the time and light on memory.
run wsb_top_layout make wsb_top_final SLICE_SOURCE=build/wsb_slice/6_final.odb
top_checks=lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros
top_checks=$top_checks,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained
top_checks=$top_checks,exceptions,rebuilt,levels,goals,faults,record
run wsb_top_signoff signoff run signoff/wsb_top.toml -j 2 --record --only $top_checks --out build/signoff/wsb_top
run wsb_top_drc signoff run signoff/wsb_top.toml -j 10 --only drc --out build/signoff/wsb_top_drc

# own checks on the final netlists
final="SLICE_NETLIST=build/wsb_slice/6_final.v TOP_NETLIST=build/wsb_top/6_final.v"
run reset_x_final make reset-x-netlist $final
run mbist_final make mbist-netlist $final
run scan_shift_final make scan-shift SCAN_SLICE_NETLIST=build/wsb_slice/6_final.v SCAN_TOP_NETLIST=build/wsb_top/6_final.v
run cell_mix make cell-mix
run ir_levels make ir-levels
run flat_timing make flat-timing

echo "sign-off steps: $failed failed"
[ $failed -eq 0 ]
