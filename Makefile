# Ulexite-WSB: RTL, bench, flow and sign-off. Tool commands are in tools/tools.mk.

LEVELS = wsb_slice wsb_top
CI_OUT = build/ci

include flow/flow.mk
include flow/top.mk
include verify/verify.mk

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
