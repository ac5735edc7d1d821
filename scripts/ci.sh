#!/bin/bash
# CI: function checks, the flow at full size as far as each level goes, the
# project's own layout checks, the equivalence check and the early sign-off.
# A failure that signoff/pending lists is reported and does not fail the run.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
results=$out/results.txt
: > $results
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# Steps run in groups side by side, so each verdict goes to the results
# file, and the logs of failed steps are shown at the end.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "ok   $name ($((SECONDS - started)) s)"
    echo "ok $name" >> $results
  else
    echo "FAIL $name ($((SECONDS - started)) s)"
    echo "FAIL $name" >> $results
  fi
}

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# items of an own check: each FAIL must be listed in signoff/pending as LEVEL_CHECK_ITEM
judge_items() {
  local level=$1 check=$2 log=$3
  local bad=0
  if ! grep -q "^$check check: " $log; then
    echo "$check did not finish"
    return 1
  fi
  if [ "$check" = flow ] && sed -n '/^sdc read begins/,/^sdc read ends/p' $log | grep -q "WARNING\|ERROR"; then
    sed -n '/^sdc read begins/,/^sdc read ends/p' $log | grep "WARNING\|ERROR"
    listed ${level}_flow_sdc || bad=1
  fi
  while read -r verdict item detail; do
    if [ "$verdict" = FAIL ]; then
      if listed ${level}_${check}_${item}; then
        echo "listed: ${level}_${check}_${item}: $detail"
      else
        echo "not listed: ${level}_${check}_${item}: $detail"
        bad=1
      fi
    fi
  done < <(grep -E "^(PASS|FAIL) " $log)
  return $bad
}

layout_checks() {
  local level=$1 stage=$2 def=$3 macros=$4 kit=$5 extra_lef=${6:-} extra_lib=${7:-}
  LEVEL=$level STAGE=$stage LAYOUT=$def MACROS="$macros" PLATFORM_DIR=$kit EXTRA_LEF="$extra_lef" \
    openroad -no_splash -exit scripts/check_floorplan.tcl > $out/${level}_floorplan_items.log 2>&1
  LEVEL=$level STAGE=$stage LAYOUT=$def MACROS="$macros" PLATFORM_DIR=$kit EXTRA_LEF="$extra_lef" EXTRA_LIB="$extra_lib" \
    SDC=constraints/$level/func.sdc openroad -no_splash -exit scripts/check_flow.tcl > $out/${level}_flow_items.log 2>&1
  local bad=0
  judge_items $level floorplan $out/${level}_floorplan_items.log || bad=1
  judge_items $level flow $out/${level}_flow_items.log || bad=1
  return $bad
}

# the router's own marker count, which the finishing stage writes
router_markers() {
  local level=$1 figures=$2
  local count
  count=$(sed -n 's/^router markers *\([0-9][0-9]*\).*/\1/p' $figures | tail -1)
  if [ -z "$count" ]; then
    echo "no router marker count in $figures"
    return 1
  fi
  echo "router markers: $count"
  [ "$count" -eq 0 ] || listed ${level}_flow_router_markers
}

# OpenROAD's rule check of the routed slice, which stands in for the router's
# own check at the notch-edge pins
rule_check() {
  local level=$1
  make ${level}_check_drc || return 1
  local count
  count=$(sed -n 's/^markers *\([0-9][0-9]*\).*/\1/p' build/$level/6_final_check_drc.txt | tail -1)
  if [ -z "$count" ]; then
    echo "no marker count in build/$level/6_final_check_drc.txt"
    return 1
  fi
  echo "rule check markers: $count"
  [ "$count" -eq 0 ] || listed ${level}_flow_rule_markers
}

# the scan shift check, once the chains are stitched in the slice
scan_shift() {
  make scan-shift-slice SCAN_SLICE_NETLIST=build/wsb_slice/6_final.v || listed wsb_slice_scan_shift
}

# the scan shift through every chain of both levels, on the final netlists
scan_shift_top() {
  make scan-shift SCAN_SLICE_NETLIST=build/wsb_slice/6_final.v SCAN_TOP_NETLIST=build/wsb_top/6_final.v \
    || listed wsb_top_scan_shift
}

# The top's own drop run stops when the drop passes the top's share, and
# that miss must be listed as ir_levels_top. The result is made anew, since
# make would take the file that a stopped run left as up to date.
top_ir() {
  rm -f build/wsb_top/top_ir.txt
  make wsb_top_ir && return 0
  grep -q "the top's drop exceeds" build/wsb_top/top_ir.log || return 1
  grep " worst " build/wsb_top/top_ir.log
  listed ir_levels_top
}

# checks across the levels: each FAIL item must be listed in signoff/pending
# as NAME_ITEM, or NAME_GROUP for the item's group (the part before its
# first slash)
cross_check() {
  local name=$1 target=$2
  local log=$out/$name.txt
  make $target > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q "^FAIL " $log; then
    echo "$name stopped with no failed item"
    tail -5 $log
    return 1
  fi
  if ! grep -q " check: [0-9]* passed, [0-9]* failed" $log; then
    echo "$name did not finish"
    tail -5 $log
    return 1
  fi
  local bad=0
  while read -r verdict item detail; do
    if listed ${name}_${item} || listed ${name}_${item%%/*}; then
      echo "listed: ${name}_${item}: $detail"
    else
      echo "not listed: ${name}_${item}: $detail"
      bad=1
    fi
  done < <(grep "^FAIL " $log)
  grep " check: " $log
  return $bad
}

slice_macros="fakeram_32x46 fakeram_256x64 fakeram7_128x64"
top_macros="fakeram7_256x32 fakeram7_64x28"
top_kit=build/kit/asap7
slice_lef=build/wsb_slice/views/wsb_slice.lef

# The top's mutant draw, which takes its mutants from every module of both
# levels, runs beside everything else, since it needs only the sources. Its
# equivalence proofs hold about 13 GB each, so it runs one at a time.
step wsb_top_mutants signoff run signoff/wsb_top.toml --only mutants -j 1 --out $out/wsb_top_mutants &
top_mutants=$!

# function checks, beside the slice flow
{
  step lock signoff lock
  step wsb_slice_function signoff run signoff/wsb_slice.toml --only lock,design,bench --out $out/wsb_slice_function
  step wsb_top_function signoff run signoff/wsb_top.toml --only lock,design,bench --out $out/wsb_top_function
  step coverage signoff run signoff/wsb_top.toml --only coverage --out $out/wsb_top_coverage
  step reset_x_rtl make reset-x
  step mbist_rtl make mbist-rtl
} &
function_checks=$!
step wsb_slice_flow make wsb_slice_place wsb_slice_final wsb_slice_views

# slice checks, beside the top flow on the routed slice's abstract and views
{
  step wsb_slice_layout_checks layout_checks wsb_slice route build/wsb_slice/6_final.def "$slice_macros" $platform
  step wsb_slice_router router_markers wsb_slice build/wsb_slice/6_final_figures.txt
  step wsb_slice_equivalence make wsb_slice_equivalence EQ_STAGE=6_final
  step scan_shift_slice scan_shift
} &
slice_checks=$!
step wsb_slice_rule_check rule_check wsb_slice &
slice_rules=$!
step wsb_slice_early signoff run signoff/wsb_slice.toml --early build/wsb_slice/5_place.def --out $out/wsb_slice_early &
slice_early=$!
step wsb_top_flow make wsb_top_final
wait $function_checks $slice_checks $slice_rules $slice_early

# top checks and the checks across the levels; the drop and flat timing
# share the slice's parasitics, which each run writes again, so they go in
# one group
{
  step wsb_top_layout_checks layout_checks wsb_top route build/wsb_top/6_final.def "$top_macros" $top_kit $slice_lef \
    build/wsb_slice/views/wsb_slice_slow.lib
  step wsb_top_router router_markers wsb_top build/wsb_top/6_final_figures.txt
  step wsb_top_equivalence make wsb_top_equivalence EQ_STAGE=6_final
} &
top_checks=$!
step wsb_top_early signoff run signoff/wsb_top.toml --early build/wsb_top/5_place.def --out $out/wsb_top_early &
top_early=$!
last="SLICE_NETLIST=build/wsb_slice/6_final.v TOP_NETLIST=build/wsb_top/6_final.v"
{
  step reset_x_netlist make reset-x-netlist $last
  step mbist_netlist make mbist-netlist $last
  step scan_shift_top scan_shift_top
  step cell_mix cross_check cell_mix cell-mix
} &
netlist_checks=$!
{
  step wsb_top_ir top_ir
  step ir_levels cross_check ir_levels ir-levels
  step flat_timing cross_check flat_timing flat-timing
} &
level_checks=$!
wait $top_checks $top_early $netlist_checks $level_checks

wait $top_mutants

step check_tests scripts/test_checks.sh build/wsb_slice/5_place.def build/wsb_top/5_place.def $top_kit $slice_lef \
  build/wsb_slice/6_final.def

# every step must have reported, in case a group stopped early
steps=27
passed=$(grep -c "^ok " $results)
failed=$(grep -c "^FAIL " $results)
for name in $(sed -n 's/^FAIL //p' $results); do
  echo "== last lines of $out/$name.log"
  tail -15 $out/$name.log
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $steps ]
