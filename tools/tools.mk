# Tool commands of the flow. flow/flow.mk includes this file and gives the
# stage inputs, so another synthesis or layout tool changes only this file.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

define newline


endef

$(FLOW_BUILD)/%/1_synth.v: $(FLOW_BUILD)/%/1_synth.stamp
	$(file >$(@D)/1_synth.f,$(subst $(eval) ,$(newline),$(strip $($*_RTL))))
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($*_MACROS)" THREADS=$(FLOW_THREADS) EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_TOOL) tools/synth.tcl $* $(@D) $(@D)/1_synth.f $($*_BLACKBOXES) > $(@D)/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/1_synth.log; exit 1; }

define layout_stage
	LEVEL=$* RESULTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($*_MACROS)" THREADS=$(FLOW_THREADS) \
	  $(LAYOUT_TOOL) -exit $(1) > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
endef

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/2_floorplan.stamp
	$(call layout_stage,flow/floorplan.tcl)

$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/3_pdn.stamp
	$(call layout_stage,flow/pdn.tcl)

$(FLOW_BUILD)/%/4_scan.odb: $(FLOW_BUILD)/%/4_scan.stamp
	$(call layout_stage,flow/scan_swap.tcl)

$(FLOW_BUILD)/%/5_place.odb: $(FLOW_BUILD)/%/5_place.stamp
	$(call layout_stage,flow/place.tcl)

$(FLOW_BUILD)/%/5_1_stitch.odb: $(FLOW_BUILD)/%/5_1_stitch.stamp
	$(call layout_stage,flow/scan_stitch.tcl)

$(FLOW_BUILD)/%/5_2_cts.odb: $(FLOW_BUILD)/%/5_2_cts.stamp
	$(call layout_stage,flow/cts.tcl)

$(FLOW_BUILD)/%/5_3_route.odb: $(FLOW_BUILD)/%/5_3_route.stamp
	$(call layout_stage,flow/route.tcl)

$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/6_final.stamp
	$(call layout_stage,flow/finish.tcl)

# Hand-off views of a block, each in a session of its own: the abstract, then
# one Liberty view per corner with that corner alone loaded.
$(FLOW_BUILD)/%/views/views.done: $(FLOW_BUILD)/%/views/views.stamp
	LEVEL=$* RESULTS=$(FLOW_BUILD)/$*/views SOURCE_DB=$(FLOW_BUILD)/$*/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$($*_MACROS)" $(LAYOUT_TOOL) -exit $(or $(wildcard flow/$*/abstract.tcl),flow/abstract.tcl) \
	  > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; exit 1; }
	for corner in slow typical fast; do \
	  LEVEL=$* RESULTS=$(FLOW_BUILD)/$* CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($*_MACROS)" \
	    $(LAYOUT_TOOL) -exit flow/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

# an ECO round on the final database of LEVEL
define eco_round
	LEVEL=$(1) RESULTS=$(FLOW_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($(1)_MACROS)" THREADS=$(FLOW_THREADS) \
	  $(LAYOUT_TOOL) -exit flow/eco.tcl > $(FLOW_BUILD)/$(1)/6_eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/6_eco.log; exit 1; }
endef

# each stage writes its DEF beside the database
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	@test -f $@

# Equivalence of a level's last flow netlist with its RTL. The scan
# ports are taken off both sides and scan_en is held low, so the check covers
# the mission function; the reference is the RTL as synthesis reads it.
EQ_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib.gz)) \
  $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_WALL ?= 1800
EQ_STAGE ?= 5_place

$(FLOW_BUILD)/%/equivalence/report.json: $(FLOW_BUILD)/%/$(EQ_STAGE).v
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top $* $(foreach lib,$(EQ_LIBS) $(foreach m,$($*_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib),--lib $(lib)) \
	  $(foreach m,$($*_MACROS) $($*_BLACKBOXES),--blackbox $(m)) --remove-port scan_out \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $($*_RTL) > $(@D)/ref.log 2>&1
	python3 tools/strip_scan_out.py $< $(@D)/in/netlist.v
	cp -r $(FLOW_BUILD)/$*/stages $(@D)/in/stages
	python3 tools/eq_job.py $* $(@D)/job.yaml $(EQ_WALL) $(EQ_LIBS) $(foreach m,$($*_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
	cd $(@D) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { rm -f report.json; tail -5 eqcheck.log; exit 1; }

# each stage's netlist, written beside its database
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb
	@test -f $@

.PHONY: wsb_slice_equivalence wsb_top_equivalence
wsb_slice_equivalence: $(FLOW_BUILD)/wsb_slice/equivalence/report.json
wsb_top_equivalence: $(FLOW_BUILD)/wsb_top/equivalence/report.json

# simulator commands of the project's own checks: $(call SIM_FOUR_STATE,FILELIST,TOP)
VERIFY_SEED ?= 1
SIM_FOUR_STATE = poppy sim --seed $(VERIFY_SEED) -f $(1) --top $(2)
SIM_GATES = poppy sim -nospecify --seed $(VERIFY_SEED) -f $(1) --top $(2)

# the top-level bench in the four-state simulator: make bench-sim TEST=orders
BENCH_TIMESCALE = 1ns/1ps
SIM_BENCH = poppy sim --timescale $(BENCH_TIMESCALE) --seed $(VERIFY_SEED) -f $(1) --top $(2)
