#!/bin/bash
# CI: function checks, the flow at full size as far as each level goes, the
# project's own layout checks, the equivalence check and the early sign-off.
# A failure that signoff/pending lists is reported and does not fail the run,
# as long as it keeps to the figure of its row.
set -uo pipefail
pending=${PENDING:-signoff/pending}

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

# Own rows (no colon in the key) read "KEY  {FIGURE}  cause". FIGURE is
# "= NAME NAME ..", exactly the objects that the check's report may name, or
# bounds split by commas, each "[PART] <= NUMBER [UNIT]" for a ceiling or
# "[PART] >= NUMBER [UNIT]" for a floor, with UNIT ps or % and none for a
# count. A bound with a PART (a corner, rail or slice) holds only for items
# whose name has that part. listed prints the figure, and returns 1 when there
# is no row and 2, with the fault, when the figure cannot be read.
listed() {
  local row term terms
  local form='^\{([^{}]+)\}[[:space:]]+[^[:space:]]'
  local bound='^ *([A-Za-z0-9_]+ +)?(<=|>=) +-?[0-9]+(\.[0-9]+)?( +(ps|%))? *$'
  row=$(awk -v key="$1" '$1 == key {sub(/^[^[:space:]]+[[:space:]]+/, ""); print; exit}' $pending 2>/dev/null)
  [ -n "$row" ] || return 1
  if [[ ! $row =~ $form ]]; then
    echo "the row $1 gives no {FIGURE} ahead of its cause"
    return 2
  fi
  local figure=${BASH_REMATCH[1]}
  if [[ ! $figure =~ ^=\ +[^\ ] ]]; then
    IFS=, read -ra terms <<< "$figure"
    for term in "${terms[@]}"; do
      if [[ ! $term =~ $bound ]]; then
        echo "the row $1 has a bound that cannot be read: \"$term\""
        return 2
      fi
    done
  fi
  echo "$figure"
}

# within FIGURE ITEM SENSE VALUE UNIT: whether a measured value keeps to the
# row's bounds that hold for ITEM. SENSE is <= for a ceiling and >= for a
# floor, UNIT ps, % or count.
within() {
  local figure=$1 item=$2 sense=$3 value=$4 unit=$5
  local term terms part op bound term_unit held=0 bad=0
  local shown="$value $unit" needed="a ceiling in $unit"
  [ $sense = '>=' ] && needed="a floor in $unit"
  if [ $unit = count ]; then
    shown=$value
    needed="a ceiling on a count"
  fi
  if [[ $figure =~ ^= ]]; then
    echo "{$figure} lists objects, and $item is judged on a figure in $unit"
    return 1
  fi
  IFS=, read -ra terms <<< "$figure"
  for term in "${terms[@]}"; do
    term=${term#"${term%%[![:space:]]*}"}
    read -r part op bound term_unit <<< "$term"
    if [[ $part == [\<\>]= ]]; then
      term_unit=$bound
      bound=$op
      op=$part
      part=
    fi
    if [ -n "$part" ] && [[ /$item/ != */$part/* ]]; then
      continue
    fi
    held=$((held + 1))
    if [ "$op" != "$sense" ] || [ "${term_unit:-count}" != "$unit" ]; then
      echo "\"$term\" does not fit $item, which needs $needed"
      bad=1
    elif ! awk -v value="$value" -v bound="$bound" -v op="$op" \
        'BEGIN {exit !(op == "<=" ? value + 0 <= bound + 0 : value + 0 >= bound + 0)}'; then
      echo "$shown is past \"$term\""
      bad=1
    fi
  done
  if [ $held -eq 0 ]; then
    echo "no bound of {$figure} holds for $item"
    bad=1
  fi
  return $bad
}

# exactly FIGURE OBJECTS: whether the objects that a report names, one a line,
# are those of the row's list, each once
exactly() {
  local figure=$1 objects=$2
  if [[ ! $figure =~ ^=\ +(.*)$ ]]; then
    echo "{$figure} is no list of objects"
    return 1
  fi
  local expected found
  expected=$(tr -s ' ' '\n' <<< "${BASH_REMATCH[1]}" | sed '/^$/d' | LC_ALL=C sort)
  found=$(sed '/^$/d' <<< "$objects" | LC_ALL=C sort)
  [ "$expected" = "$found" ] && return 0
  diff <(echo "$expected") <(echo "$found") | sed -n 's/^> /not in the row: /p; s/^< /not in the report: /p'
  return 1
}

# the figure of a failed item, read from its detail: SENSE VALUE UNIT
# Items without one figure (an outline, a chain, missing inputs) cannot be
# covered by a row.
measure() {
  local name=$1 detail=$2
  local number='(-?[0-9]+(\.[0-9]+)?)'
  local pattern sense unit
  case $name in
    flow/setup | flat_timing/setup/* | flat_timing/hold/*)
      pattern="WNS $number ps" sense='>=' unit=ps ;;
    flow/hold)
      pattern="^worst hold $number ps" sense='>=' unit=ps ;;
    flat_timing/registers_setup/* | flat_timing/registers_hold/*)
      pattern="^worst $number ps" sense='>=' unit=ps ;;
    flat_timing/level_skew/*)
      pattern="less top mean $number ps" sense='<=' unit=ps ;;
    flat_timing/port_skew/*)
      pattern="capture less launch $number to $number ps" sense='<=' unit=ps ;;
    flow/supplies | flow/routed | floorplan/keepout | floorplan/routing_layers)
      pattern='^([0-9]+) ' sense='<=' unit=count ;;
    cell_mix/slvt_share/* | cell_mix/hold_buffer_area/* | ir_levels/top/* | ir_levels/slice/*)
      pattern="\(([0-9.]+) %\)" sense='<=' unit=% ;;
    ir_levels/levels/*)
      pattern="\(([0-9.]+) % of" sense='<=' unit=% ;;
    *)
      echo "no single figure is read from $name, so no row can cover it"
      return 1 ;;
  esac
  if [[ ! $detail =~ $pattern ]]; then
    echo "no figure in the detail of $name"
    return 1
  fi
  local value=${BASH_REMATCH[1]}
  case $name in
    flat_timing/level_skew/*)
      value=${value#-} ;;
    flat_timing/port_skew/*)
      value=$(awk -v low="${BASH_REMATCH[1]}" -v high="${BASH_REMATCH[3]}" \
        'BEGIN {low = low < 0 ? -low : low; high = high < 0 ? -high : high; print (low > high ? low : high)}') ;;
  esac
  echo "$sense $value $unit"
}

# judge KEY ITEM DETAIL [SENSE VALUE UNIT]: whether the row KEY covers a failed
# item, on the figure given or else the one read from the detail
judge() {
  local key=$1 item=$2 detail=$3
  shift 3
  local figure status measured reason
  figure=$(listed $key)
  status=$?
  if [ $status -eq 1 ]; then
    echo "not listed: $key: $detail"
    return 1
  elif [ $status -ne 0 ]; then
    echo "unreadable row: $key: $detail ($figure)"
    return 1
  fi
  if [ $# -eq 3 ]; then
    measured="$*"
  elif ! measured=$(measure $item "$detail"); then
    echo "not covered: $key: $detail ($measured)"
    return 1
  fi
  if ! reason=$(within "$figure" $item $measured); then
    echo "past its row: $key: $detail ($reason)"
    return 1
  fi
  echo "listed: $key: $detail {$figure}"
}

# judge_objects KEY DETAIL OBJECTS: whether the row KEY lists exactly the
# objects that a report names
judge_objects() {
  local key=$1 detail=$2 objects=$3
  local figure status
  figure=$(listed $key)
  status=$?
  if [ $status -eq 1 ]; then
    echo "not listed: $key: $detail"
    return 1
  elif [ $status -ne 0 ]; then
    echo "unreadable row: $key: $detail ($figure)"
    return 1
  fi
  if ! status=$(exactly "$figure" "$objects"); then
    echo "past its row: $key: $detail ($(paste -sd , <<< "$status" | sed 's/,/, /g'))"
    return 1
  fi
  echo "listed: $key: $detail {$figure}"
}

# Objects of a check_setup report, one a line. The report gives a heading for
# each kind and then its objects indented, and a heading without objects is
# kept whole, so that no row can name it.
setup_objects() {
  awk '/^  / {sub(/^ +/, ""); print; objects = 1; next}
    NF {if (heading != "" && !objects) print heading; heading = $0; objects = 0}
    END {if (heading != "" && !objects) print heading}' $1
}

# items of an own check: each FAIL must be covered by its row LEVEL_CHECK_ITEM
# in signoff/pending
judge_items() {
  local level=$1 check=$2 log=$3 setup_report=${4:-}
  local bad=0 verdict item detail
  if ! grep -q "^$check check: " $log; then
    echo "$check did not finish"
    return 1
  fi
  if [ "$check" = flow ] && sed -n '/^sdc read begins/,/^sdc read ends/p' $log | grep -q "WARNING\|ERROR"; then
    local warnings
    warnings=$(sed -n '/^sdc read begins/,/^sdc read ends/p' $log | grep -c "WARNING\|ERROR")
    sed -n '/^sdc read begins/,/^sdc read ends/p' $log | grep "WARNING\|ERROR"
    judge ${level}_flow_sdc flow/sdc "$warnings warnings while reading the constraints" '<=' $warnings count || bad=1
  fi
  while read -r verdict item detail; do
    [ "$verdict" = FAIL ] || continue
    if [ "$check/$item" = flow/constrained ]; then
      if [ ! -f "$setup_report" ]; then
        echo "no check_setup report for ${level}_flow_constrained: $setup_report"
        bad=1
        continue
      fi
      judge_objects ${level}_flow_constrained "$detail" "$(setup_objects $setup_report)" || bad=1
    else
      judge ${level}_${check}_${item} $check/$item "$detail" || bad=1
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
  judge_items $level flow $out/${level}_flow_items.log $(dirname $def)/check_setup_$stage.txt || bad=1
  return $bad
}

# The router's own markers, which the finishing stage writes with the count
# at notch-edge pins. A row can cover only markers at those pins, so any
# other marker fails.
router_markers() {
  local level=$1 figures=$2
  local line total notch=0
  line=$(grep "^router markers " $figures | tail -1)
  if [[ ! $line =~ ^router\ markers\ +([0-9]+) ]]; then
    echo "no router marker count in $figures"
    return 1
  fi
  total=${BASH_REMATCH[1]}
  if [[ $line =~ ,\ ([0-9]+)\ of\ them\ at\ notch-edge\ pins ]]; then
    notch=${BASH_REMATCH[1]}
  fi
  echo "router markers: $total, $notch at notch-edge pins"
  [ $total -eq 0 ] && return 0
  if [ $total -ne $notch ]; then
    echo "not covered: ${level}_flow_router_markers: $((total - notch)) markers away from the notch-edge pins"
    return 1
  fi
  judge ${level}_flow_router_markers flow/router_markers "$total markers, all at notch-edge pins" '<=' $total count
}

# OpenROAD's rule check of the routed slice, which stands in for the router's
# own check at the notch-edge pins
rule_markers() {
  local level=$1 report=$2
  local count
  count=$(sed -n 's/^markers *\([0-9][0-9]*\).*/\1/p' $report | tail -1)
  if [ -z "$count" ]; then
    echo "no marker count in $report"
    return 1
  fi
  echo "rule check markers: $count"
  [ "$count" -eq 0 ] || judge ${level}_flow_rule_markers flow/rule_markers "$count markers" '<=' $count count
}

rule_check() {
  local level=$1
  make ${level}_check_drc || return 1
  rule_markers $level build/$level/6_final_check_drc.txt
}

# A failed scan shift is covered only by a row that lists exactly the chains
# (or the level, for unequal lengths) that its FAIL lines name.
scan_failures() {
  local key=$1 log=$2
  if ! grep -q "^scan-shift: [0-9]* passed, [0-9]* failed$" $log 2>/dev/null; then
    echo "the scan shift ended without its summary: $log"
    return 1
  fi
  judge_objects $key "$(grep "^scan-shift: " $log)" "$(awk '/^FAIL / {print $2}' $log)"
}

# the scan shift check, once the chains are stitched in the slice
scan_shift() {
  make scan-shift-slice SCAN_SLICE_NETLIST=build/wsb_slice/6_final.v && return 0
  scan_failures wsb_slice_scan_shift build/verify/scan_shift_slice.log
}

# the scan shift through every chain of both levels, on the final netlists
scan_shift_top() {
  make scan-shift SCAN_SLICE_NETLIST=build/wsb_slice/6_final.v SCAN_TOP_NETLIST=build/wsb_top/6_final.v && return 0
  scan_failures wsb_top_scan_shift build/verify/scan_shift.log
}

# every rail of the top's drop report past its limit must keep to the row
top_drop() {
  local log=$1
  local net percent limit rails=0 bad=0
  while read -r net percent limit; do
    rails=$((rails + 1))
    awk -v percent=$percent -v limit=$limit 'BEGIN {exit !(percent > limit)}' || continue
    judge ir_levels_top top/$net "$net $percent % against $limit %" '<=' $percent % || bad=1
  done < <(sed -n 's/^\(V[DS][DS]\) *worst [0-9.]* mV (\([0-9.]*\)%),.* limit \([0-9.]*\)%$/\1 \2 \3/p' $log)
  if [ $rails -eq 0 ]; then
    echo "no rail's drop in $log"
    return 1
  fi
  return $bad
}

# The top's own drop run stops when the drop passes the top's share, and
# that miss must be listed as ir_levels_top. The result is made anew, since
# make would take the file that a stopped run left as up to date.
# The edge run at L = 8 T - 1 misses the requirement's 500 lines per 1,000
# cycles, so its figure must keep to the row edge_band.
edge_band() {
  local log=build/bench/edge_band.log
  make edge-band && return 0
  local value figure
  value=$(sed -n 's/^FIGURE edge_write_lines_per_kcycle \([0-9][0-9]*\)$/\1/p' $log | tail -1)
  if [ -z "$value" ]; then
    echo "no edge figure in $log"
    tail -5 $log
    return 1
  fi
  figure=$(listed edge_band) || { echo "not listed: edge_band: $value lines per 1,000 cycles $figure"; return 1; }
  within "$figure" edge_band '>=' "$value" count || return 1
  echo "listed: edge_band: $value lines per 1,000 cycles"
}

top_ir() {
  rm -f build/wsb_top/top_ir.txt
  make wsb_top_ir && return 0
  grep -q "the top's drop exceeds" build/wsb_top/top_ir.log || return 1
  top_drop build/wsb_top/top_ir.log
}

# checks across the levels: each FAIL item must be covered by its row in
# signoff/pending, NAME_ITEM or else NAME_GROUP for the item's group (the part
# before its first slash)
judge_cross() {
  local name=$1 log=$2 status=${3:-0}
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
  local bad=0 key verdict item detail
  while read -r verdict item detail; do
    key=${name}_${item}
    listed $key > /dev/null
    [ $? -eq 1 ] && key=${name}_${item%%/*}
    judge $key $name/$item "$detail" || bad=1
  done < <(grep "^FAIL " $log)
  grep " check: " $log
  return $bad
}

cross_check() {
  local name=$1 target=$2
  local log=$out/$name.txt
  make $target > $log 2>&1
  judge_cross $name $log $?
}

# the rest runs only when the script is run, not when a test reads the
# functions above
[ "${BASH_SOURCE[0]}" = "$0" ] || return 0
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
results=$out/results.txt
: > $results
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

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
  step edge_band edge_band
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
steps=28
passed=$(grep -c "^ok " $results)
failed=$(grep -c "^FAIL " $results)
for name in $(sed -n 's/^FAIL //p' $results); do
  echo "== last lines of $out/$name.log"
  tail -15 $out/$name.log
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $steps ]
