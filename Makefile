# Ulexite-WSB: RTL, bench, flow and sign-off. Tool commands are in tools/tools.mk.

LEVELS = wsb_slice wsb_top
CI_OUT = build/ci

include flow/flow.mk
include flow/top.mk
include verify/verify.mk
include scripts/checks.mk

.PHONY: all model lock function early ci signoff

all: wsb_slice_place wsb_top_place

# protocol models, outside CI
model:
	model/run.sh

lock:
	signoff lock

# bench, mutants and coverage through the sign-off command
function: lock
	signoff run signoff/wsb_slice.toml --only lock,design,bench --out $(CI_OUT)/wsb_slice_function
	signoff run signoff/wsb_top.toml --only lock,design,bench --out $(CI_OUT)/wsb_top_function

# constraints and taps of each level before routing
early: wsb_slice_place wsb_top_synth
	signoff run signoff/wsb_slice.toml --early build/wsb_slice/5_place.def --out $(CI_OUT)/wsb_slice_early
	signoff run signoff/wsb_top.toml --early build/wsb_top/1_synth.v --out $(CI_OUT)/wsb_top_early

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# small layout pictures for the README and the run records
.PHONY: pictures
pictures: runs/wsb_slice_place.png runs/wsb_top_place.png

runs/%_place.png: build/%/5_place.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@ 3

# the top-level bench in the project's four-state simulator, one run per test
BENCH_TESTS = workload edge orders retries fences merges errors core_reset cfg_reset mbist random
BENCH_BUILD = build/bench
.PHONY: bench-sim
bench-sim: $(foreach test,$(BENCH_TESTS),$(BENCH_BUILD)/$(test).log)

$(BENCH_BUILD)/files.f: tb/wsb_tb.f sim/ICGx1_ASAP7_75t_R.sv
	@mkdir -p $(@D)
	@(echo sim/ICGx1_ASAP7_75t_R.sv; cat tb/wsb_tb.f) > $@

$(BENCH_BUILD)/%.log: $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv) $(BENCH_BUILD)/files.f
	$(call SIM_BENCH,$(@D)/files.f,wsb_tb) +test=$* +period_ns=0.8333 > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@tail -1 $@.tmp | grep -q "^BENCH PASS" || { grep -E "ERROR|FIGURE" $@.tmp | head; tail -1 $@.tmp; exit 1; }
	@mv $@.tmp $@

# The edge run at L = 8 T - 1 (T = 44), the top of the requirement's latency
# band, outside the sign-off list: it passes only at 500 lines per 1,000 cycles.
EDGE_BAND_LATENCY = 351
.PHONY: edge-band
edge-band: $(BENCH_BUILD)/files.f
	$(call SIM_BENCH,$(BENCH_BUILD)/files.f,wsb_tb) +test=edge +comp_latency=$(EDGE_BAND_LATENCY) +period_ns=0.8333 \
	  > $(BENCH_BUILD)/edge_band.log 2>&1; grep "^FIGURE" $(BENCH_BUILD)/edge_band.log; \
	  tail -1 $(BENCH_BUILD)/edge_band.log | grep -q "^BENCH PASS"

# the top times the slices by the views of the routed slice
build/wsb_slice/views/wsb_slice_slow.lib build/wsb_slice/views/wsb_slice_typical.lib build/wsb_slice/views/wsb_slice_fast.lib: build/wsb_slice/views/views.done
	@test -f $@
