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
    return 1
  fi
}

# slice to GDS and views, then its whole sign-off
run wsb_slice_layout make wsb_slice_final wsb_slice_views
run wsb_slice_signoff signoff run signoff/wsb_slice.toml -j 5 --record

# Top on the slice's final abstract and views, then its sign-off in five
# runs, since a whole run does not fit the machine's memory. The timing run
# spends most of its time in the constraint audit, one core a mode, and DRC
# is light on memory, so both go in the background while the layout and
# netlist checks run, then the rtl check; the function checks, whose mutant
# draw holds two synthesis processes, come last. Side by side, the first
# three peaked at 43 GB.
run wsb_top_layout make wsb_top_final SLICE_SOURCE=build/wsb_slice/6_final.odb
# The sign-off timer counts the port budgets from a register of its own
# choice and can read an input path short of hold that the finishing stage
# met, as on the top of 0152780 (-1.4 ps). A first timing run gives the ECO
# round its parasitics; its slack may fail, which the runs after the round
# judge again.
echo "== wsb_top_parasitics"
signoff run signoff/wsb_top.toml -j 4 --only slack,parasitics --out build/signoff/wsb_top_timing \
  > $out/wsb_top_parasitics.log 2>&1 || echo "note wsb_top_parasitics: slack judged again after the ECO round"
run wsb_top_eco make wsb_top_eco
timing_checks=slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions,levels,goals,faults,record
layout_checks=lock,design,size,structure,grid,equiv,lvs,crossings,power,ir,routing,placement,macros,gatesim
layout_checks=$layout_checks,antenna,rebuilt,frozen
run wsb_top_timing signoff run signoff/wsb_top.toml -j 8 --record --only $timing_checks \
  --out build/signoff/wsb_top_timing &
timing=$!
run wsb_top_drc signoff run signoff/wsb_top.toml -j 6 --only drc --out build/signoff/wsb_top_drc &
drc=$!
run wsb_top_signoff signoff run signoff/wsb_top.toml -j 2 --only $layout_checks --out build/signoff/wsb_top
run wsb_top_rtl signoff run signoff/wsb_top.toml -j 2 --only rtl --out build/signoff/wsb_top_rtl
wait $timing || failed=$((failed + 1))
wait $drc || failed=$((failed + 1))
run wsb_top_function signoff run signoff/wsb_top.toml -j 2 --only lock,design,bench,coverage,mutants,goals \
  --out build/signoff/wsb_top_function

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
