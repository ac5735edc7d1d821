#!/bin/bash
# Each check across the levels must fail on a doctored copy of its input.
# usage: scripts/test_cross_checks.sh SLICE_FINAL_DEF TOP_IR_REPORT SLICE_IR_REPORT SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF
# STA_TOOL names the timer (OpenROAD by default).
set -uo pipefail
slice_def=$1
top_ir=$2
slice_ir=$3
slice_netlist=$4
top_netlist=$5
slice_spef=$6
top_spef=$7
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
failed=0

expect_fail() {
  local label=$1 item=$2 log=$3
  if grep -q "^FAIL $item " $log; then
    echo "ok   $label: $(grep -m1 "^FAIL $item " $log)"
  else
    echo "MISS $label: $item did not fail"
    failed=$((failed + 1))
  fi
}

for input in $slice_def $top_ir $slice_ir $slice_netlist $top_netlist $slice_spef $top_spef; do
  if [ ! -f $input ]; then
    echo "MISS input $input is not there"
    failed=$((failed + 1))
  fi
done

# cell mix: half the cells swapped to SLVT, and registers renamed as hold buffers
lefs="--lef $platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs --lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for name in fakeram_32x46 fakeram_256x64 fakeram7_128x64; do
  lefs="$lefs --lef $platform/lef/$name.lef"
done
awk '/^COMPONENTS/ {comps=1} comps && /^ *- / && $3 !~ /^(FILLER|TAPCELL|DECAP|fakeram)/ && n++ % 2 == 0 {sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")} {print}' \
  $slice_def > $work/slice_slvt.def
python3 scripts/cell_mix.py $work/slice_slvt.def --name wsb_slice $lefs > $work/slice_slvt.log 2>&1
expect_fail "half the cells SLVT" slvt_share/wsb_slice $work/slice_slvt.log
awk '/^COMPONENTS/ {comps=1} comps && /^ *- / && $3 ~ /^SDFH/ {$2 = "hold" 900000 + n++} {print}' $slice_def > $work/slice_hold.def
python3 scripts/cell_mix.py $work/slice_hold.def --name wsb_slice $lefs > $work/slice_hold.log 2>&1
expect_fail "registers counted as hold buffers" hold_buffer_area/wsb_slice $work/slice_hold.log
head -c 100000 $slice_def > $work/slice_cut.def
python3 scripts/cell_mix.py $work/slice_cut.def --name wsb_slice $lefs > $work/slice_cut.log 2>&1
expect_fail "layout cut off before its cells" inputs/wsb_slice $work/slice_cut.log

# drop of the two levels: the top's drop raised past its share, and a rail
# missing from the slice's report
sed -E 's/^(VDD +worst )[0-9.]+ mV/\115.00 mV/' $top_ir > $work/top_ir.txt
python3 scripts/ir_levels.py $work/top_ir.txt $slice_ir > $work/ir_top.log 2>&1
expect_fail "top drop past its share" top/VDD $work/ir_top.log
grep -v "^VSS" $slice_ir > $work/slice_ir.txt
python3 scripts/ir_levels.py $top_ir $work/slice_ir.txt > $work/ir_slice.log 2>&1
expect_fail "slice report without VSS" inputs/slice $work/ir_slice.log

# flat timing: a slice without parasitics, a top whose first thousand nets
# lost theirs, and a top whose wires are 50 times as resistive
export PLATFORM_DIR=$platform MACROS="fakeram_32x46 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28"
export OUT_DIR=$work MODE=func CORNER=slow SLICE_NETLIST=$slice_netlist TOP_NETLIST=$top_netlist
sta_tool=${STA_TOOL:-openroad}
SLICE_SPEF=$work/none.spef TOP_SPEF=$top_spef $sta_tool -no_splash -exit scripts/flat_timing.tcl > $work/timing_none.log 2>&1
expect_fail "slice parasitics missing" inputs/func/slow $work/timing_none.log
awk '/^\*D_NET/ {nets++} nets >= 1 && nets <= 1000 {next} {print}' $top_spef > $work/top_cut.spef
SLICE_SPEF=$slice_spef TOP_SPEF=$work/top_cut.spef $sta_tool -threads ${THREADS:-4} -no_splash -exit scripts/flat_timing.tcl \
  > $work/timing_cut.log 2>&1
expect_fail "top nets without parasitics" parasitics/func/slow $work/timing_cut.log
awk '/^\*RES/ {res = 1; print; next} /^\*END/ {res = 0} res && NF == 4 {$4 = $4 * 50} {print}' $top_spef > $work/top_slow.spef
SLICE_SPEF=$slice_spef TOP_SPEF=$work/top_slow.spef $sta_tool -threads ${THREADS:-4} -no_splash -exit scripts/flat_timing.tcl \
  > $work/timing_slow.log 2>&1
expect_fail "top wires 50 times as resistive" registers_setup/func/slow $work/timing_slow.log

# scan_en's settling in shift: a top whose scan enable tree is 100,000 times
# as resistive
awk '/^\*NAME_MAP/ {map = 1} /^\*(PORTS|D_NET)/ {map = 0} map && $2 ~ /^scan_en/ {tree[$1] = 1}
  /^\*D_NET/ {net = $2} /^\*RES/ {res = 1; print; next} /^\*END/ {res = 0}
  res && NF == 4 && (net in tree) {$4 = $4 * 100000} {print}' $top_spef > $work/top_scan.spef
MODE=shift SLICE_SPEF=$slice_spef TOP_SPEF=$work/top_scan.spef $sta_tool -threads ${THREADS:-4} -no_splash -exit \
  scripts/flat_timing.tcl > $work/timing_scan.log 2>&1
expect_fail "scan enable tree 100,000 times as resistive" scan_enable/slow $work/timing_scan.log

echo "cross-level check tests: $failed missed"
[ $failed -eq 0 ]
