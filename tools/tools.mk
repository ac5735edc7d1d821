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
	LEVEL=$* RESULTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($*_MACROS)" \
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

# each stage writes its DEF beside the database
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	@test -f $@
