#!/bin/bash
# Each own layout check must fail on a doctored copy of a placed database.
# usage: scripts/test_checks.sh SLICE_DEF TOP_DEF TOP_PLATFORM SLICE_LEF SLICE_ROUTED_DEF
set -uo pipefail
slice_def=$1
top_def=$2
top_platform=$3
slice_lef=$4
slice_routed_def=$5
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
failed=0

expect_fail() {
  local label=$1 item=$2 log=$3
  if grep -q "^FAIL $item " $log; then
    echo "ok   $label: $(grep "^FAIL $item " $log)"
  else
    echo "MISS $label: $item did not fail"
    failed=$((failed + 1))
  fi
}

# a data bank turned R180
awk '!done && / fakeram_256x64 .*(PLACED|FIXED)/ {sub(/ F?N ;$/, " S ;"); done=1} {print}' $slice_def > $work/slice_orient.def
LEVEL=wsb_slice STAGE=place LAYOUT=$work/slice_orient.def MACROS="fakeram_32x46 fakeram_256x64 fakeram7_128x64" \
  PLATFORM_DIR=$platform openroad -no_splash -exit scripts/check_floorplan.tcl > $work/slice_orient.log 2>&1
expect_fail "bank turned R180" macro_orient $work/slice_orient.log

# a link pin moved to the south edge
awk '/^PINS/ {pins=1} pins && /^ *- chi_txreq_flitv / {hit=1} hit && /PLACED/ {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 50000 0 )"); hit=0} {print}' $slice_def > $work/slice_pin.def
LEVEL=wsb_slice STAGE=place LAYOUT=$work/slice_pin.def MACROS="fakeram_32x46 fakeram_256x64 fakeram7_128x64" \
  PLATFORM_DIR=$platform openroad -no_splash -exit scripts/check_floorplan.tcl > $work/slice_pin.log 2>&1
expect_fail "link pin on the south edge" pin_sides $work/slice_pin.log

# a top cell moved onto the arm of slice 0
awk '/^COMPONENTS/ {comps=1} comps && !done && /u_fence.* PLACED/ {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 40000 40000 )"); done=1} {print}' $top_def > $work/top_arm.def
LEVEL=wsb_top STAGE=place LAYOUT=$work/top_arm.def MACROS="fakeram7_256x32 fakeram7_64x28" PLATFORM_DIR=$top_platform \
  EXTRA_LEF=$slice_lef openroad -no_splash -exit scripts/check_floorplan.tcl > $work/top_arm.log 2>&1
expect_fail "top cell on a slice arm" slice_l $work/top_arm.log

# a constraint that matches nothing, and a cell taken off its place
cp constraints/wsb_slice/*.sdc $work/
sed -i "s|constraints/wsb_slice/|$work/|g" $work/func.sdc
echo 'set_false_path -from [get_ports no_such_port]' >> $work/func.sdc
awk '/^COMPONENTS/ {comps=1} comps && !done && /u_ingress.* PLACED/ {sub(/\+ PLACED \( [0-9]+ [0-9]+ \) [A-Z]+/, ""); done=1} {print}' $slice_def > $work/slice_flow.def
LEVEL=wsb_slice STAGE=place LAYOUT=$work/slice_flow.def MACROS="fakeram_32x46 fakeram_256x64 fakeram7_128x64" \
  PLATFORM_DIR=$platform SDC=$work/func.sdc openroad -no_splash -exit scripts/check_flow.tcl > $work/slice_flow.log 2>&1
expect_fail "cell taken off its place" placement $work/slice_flow.log
if sed -n '/^sdc read begins/,/^sdc read ends/p' $work/slice_flow.log | grep -q "WARNING"; then
  echo "ok   constraint that matches nothing: $(sed -n '/^sdc read begins/,/^sdc read ends/p' $work/slice_flow.log | grep -m1 WARNING)"
else
  echo "MISS constraint that matches nothing: no warning while reading the constraints"
  failed=$((failed + 1))
fi

# a scan input taken off its chain in the routed slice
sed '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $slice_routed_def > $work/slice_chain.def
LEVEL=wsb_slice STAGE=route LAYOUT=$work/slice_chain.def MACROS="fakeram_32x46 fakeram_256x64 fakeram7_128x64" \
  PLATFORM_DIR=$platform openroad -no_splash -exit scripts/check_floorplan.tcl > $work/slice_chain.log 2>&1
expect_fail "scan input taken off its chain" chains $work/slice_chain.log

# the scan shift simulation with one scan input of the routed slice tied low
awk '!done && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done=1} {print}' ${slice_routed_def%.def}.v > $work/slice_chain.v
if make --no-print-directory scan-shift-slice VERIFY_BUILD=$work/scan SCAN_SLICE_NETLIST=$work/slice_chain.v \
    > $work/slice_shift.log 2>&1; then
  echo "MISS scan input tied low: the scan shift passed"
  failed=$((failed + 1))
elif grep -q "^FAIL .*(scan_out\[" $work/scan/scan_shift_slice.log; then
  echo "ok   scan input tied low: $(grep -m 1 "^FAIL .*(scan_out\[" $work/scan/scan_shift_slice.log)"
else
  echo "MISS scan input tied low: the scan shift stopped without a failed chain"
  failed=$((failed + 1))
fi

# checks across the levels, with their own inputs
make --no-print-directory cross-check-tests || failed=$((failed + 1))

# CI's judgement against the pending rows, on this run's outputs
scripts/test_pending.sh build/ci/wsb_top_flow_items.log $(dirname $top_def)/check_setup_route.txt \
  $(dirname $slice_routed_def)/6_final_figures.txt $(dirname $slice_routed_def)/6_final_check_drc.txt \
  build/checks/flat_timing.txt $(dirname $top_def)/top_ir.txt || failed=$((failed + 1))

echo "check tests: $failed missed"
[ $failed -eq 0 ]
