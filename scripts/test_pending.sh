#!/bin/bash
# CI's judgement of a failed own check against its pending row must fail on a
# doctored copy of the check's output, and pass on the output itself.
# usage: scripts/test_pending.sh TOP_FLOW_LOG TOP_SETUP_REPORT SLICE_FIGURES SLICE_RULE_REPORT FLAT_TIMING_LOG TOP_IR_REPORT
set -uo pipefail
top_flow_log=$1
top_setup_report=$2
slice_figures=$3
slice_rule_report=$4
flat_timing_log=$5
top_ir=$6
source scripts/ci.sh
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
failed=0

expect_pass() {
  local label=$1
  shift
  if "$@" > $work/judged.log 2>&1; then
    echo "ok   $label: pass, $(tail -1 $work/judged.log)"
  else
    echo "MISS $label: fail where pass was due"
    grep -E '^(not |past |unreadable |no )' $work/judged.log | head -4 | sed 's/^/       /'
    failed=$((failed + 1))
  fi
}

# The judgement must fail on the doctored item itself, so its output must
# hold the pattern. A fault that the input had already does not count.
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  if "$@" > $work/judged.log 2>&1; then
    echo "MISS $label: pass where fail was due"
    failed=$((failed + 1))
  elif grep -q -e "$pattern" $work/judged.log; then
    echo "ok   $label: fail, $(grep -m1 -e "$pattern" $work/judged.log)"
  else
    echo "MISS $label: fail, but without \"$pattern\""
    grep -E '^(not |past |unreadable |no )' $work/judged.log | head -4 | sed 's/^/       /'
    failed=$((failed + 1))
  fi
}

for input in $top_flow_log $top_setup_report $slice_figures $slice_rule_report $flat_timing_log $top_ir; do
  if [ ! -f $input ]; then
    echo "MISS input $input is not there"
    failed=$((failed + 1))
  fi
done

# every own row must give a figure that can be read
own_rows() {
  local key rows=0 bad=0
  for key in $(awk '$1 !~ /:/ && $1 !~ /^#/ {print $1}' $pending); do
    rows=$((rows + 1))
    listed $key > /dev/null || { echo "unreadable row: $key: $(listed $key)"; bad=1; }
  done
  echo "$rows own rows read"
  return $bad
}

with_pending() {
  local pending=$1
  shift
  "$@"
}

expect_pass "own rows of signoff/pending" own_rows
sed -E 's/^(wsb_slice_flow_router_markers +)\{[^}]*\}/\1about 870 markers,/' $pending > $work/pending_bare
expect_fail "router row without its figure" "unreadable row: wsb_slice_flow_router_markers" with_pending $work/pending_bare own_rows
expect_fail "router markers under that row" "unreadable row: wsb_slice_flow_router_markers" with_pending $work/pending_bare router_markers wsb_slice $slice_figures
sed -E 's/^(wsb_slice_flow_router_markers +)\{[^}]*\}/\1{< 870}/' $pending > $work/pending_bad
expect_fail "router row with a bound that cannot be read" "cannot be read: \"< 870\"" with_pending $work/pending_bad router_markers wsb_slice $slice_figures

# the top's check_setup report, with one unclocked register more, and with one
# listed object gone
expect_pass "top's check_setup report" judge_items wsb_top flow $top_flow_log $top_setup_report
cp $top_setup_report $work/setup_unclocked.txt
printf 'Warning: There is 1 unclocked register/latch pin.\n  u_fence.unclocked_q$_DFF_P_/CLK\n' >> $work/setup_unclocked.txt
expect_fail "one unclocked register more at the top" "not in the row: u_fence.unclocked_q" judge_items wsb_top flow $top_flow_log $work/setup_unclocked.txt
awk '/^  / && !done {done = 1; next} {print}' $top_setup_report > $work/setup_fewer.txt
expect_fail "one listed endpoint gone from the report" "not in the report: " judge_items wsb_top flow $top_flow_log $work/setup_fewer.txt

# the slice's router markers, with 50 shorts away from the notch, and with 50
# notch markers more than the row
expect_pass "slice's router markers" router_markers wsb_slice $slice_figures
awk '/^router markers / {sub(/markers +[0-9]+/, "markers   " $3 + 50)} {print}' $slice_figures > $work/figures_shorts.txt
expect_fail "50 router shorts inside the slice" "50 markers away from the notch-edge pins" router_markers wsb_slice $work/figures_shorts.txt
awk '/^router markers / {sub(/[0-9]+, [0-9]+ of them/, ($3 + 50) ", " ($4 + 50) " of them")} {print}' \
  $slice_figures > $work/figures_notch.txt
expect_fail "50 notch markers past the row" "all at notch-edge pins (.* is past" router_markers wsb_slice $work/figures_notch.txt

# the slice's rule check, one marker past the row
expect_pass "slice's rule check" rule_markers wsb_slice $slice_rule_report
ceiling=$(listed wsb_slice_flow_rule_markers | sed -n 's/^<= \([0-9]*\)$/\1/p')
sed -E "s/^(markers +)[0-9]+/\1$((${ceiling:-0} + 1))/" $slice_rule_report > $work/rule_more.txt
expect_fail "rule check one marker past the row" "($((${ceiling:-0} + 1)) is past" rule_markers wsb_slice $work/rule_more.txt

# the flat timing, with a port path 5 ps worse than the row, a port skew 5 ps
# past it, and a failing path between registers
expect_pass "flat timing" judge_cross flat_timing $flat_timing_log
# With no row for the shift paths, a port path at -5 ps must fail unlisted.
floor=$(listed flat_timing_setup | sed -n 's/\(^\|.*, \)shift >= \(-*[0-9.]*\) ps.*/\2/p')
worse=$(awk -v floor=${floor:-0} 'BEGIN {printf "%.1f", floor - 5}')
sed -E "s#^(PASS|FAIL) setup/shift/slow WNS [-0-9.]+ ps#FAIL setup/shift/slow WNS $worse ps#" $flat_timing_log > $work/timing_setup.txt
if [ -n "$floor" ]; then
  expect_fail "port path 5 ps worse than the row" "($worse ps is past" judge_cross flat_timing $work/timing_setup.txt
else
  expect_fail "port path at $worse ps with no row" "not listed: flat_timing_setup" judge_cross flat_timing $work/timing_setup.txt
fi
skew=$(listed flat_timing_port_skew | sed -n 's/.*slow <= \([0-9.]*\) ps.*/\1/p')
wider=$(awk -v skew=${skew:-0} 'BEGIN {printf "%.1f", -skew - 5}')
sed -E "0,/^(PASS|FAIL) port_skew\/slow\//s/^(PASS|FAIL) (port_skew\/slow\/[^ ]+ .*capture less launch )[-0-9.]+ to/FAIL \2$wider to/" \
  $flat_timing_log > $work/timing_skew.txt
expect_fail "port skew 5 ps past the row" "(${wider#-} ps is past" judge_cross flat_timing $work/timing_skew.txt
sed -E 's#^PASS (registers_setup/func/slow) worst [-0-9.]+ ps#FAIL \1 worst -1.0 ps#' $flat_timing_log > $work/timing_registers.txt
expect_fail "path between registers at -1.0 ps" "not listed: flat_timing_registers_setup" judge_cross flat_timing $work/timing_registers.txt

# the top's drop, with VSS 0.1 % past the row
expect_pass "top's drop" top_drop $top_ir
bound=$(listed ir_levels_top | sed -n 's/.*VSS <= \([0-9.]*\) %.*/\1/p')
higher=$(awk -v bound=${bound:-0} 'BEGIN {printf "%.2f", bound + 0.1}')
sed -E "s/^(VSS +worst [0-9.]+ mV \()[0-9.]+%/\1$higher%/" $top_ir > $work/top_ir_higher.txt
expect_fail "top's VSS drop 0.1 % past the row" "($higher % is past" top_drop $work/top_ir_higher.txt

echo "pending row tests: $failed missed"
[ $failed -eq 0 ]
