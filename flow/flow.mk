# Implementation flow by level. Each stage saves a database and a DEF under
# build/LEVEL, and runs again only when the content of its inputs changes.

FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
SYNTH_EFFORT ?= high

FLOW_LEVELS = wsb_slice wsb_top
LAYOUT_LEVELS = wsb_slice

RTL_ROOT ?= rtl
COMMON_RTL = $(RTL_ROOT)/wsb_pkg.sv $(sort $(wildcard $(RTL_ROOT)/common/*.sv))
wsb_slice_RTL ?= $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/slice/*.sv))
wsb_top_RTL ?= $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/top/*.sv)) $(RTL_ROOT)/slice/wsb_slice.sv
wsb_slice_MACROS = fakeram_32x46 fakeram_256x64 fakeram7_128x64
wsb_top_MACROS = fakeram7_256x32 fakeram7_64x28
wsb_top_BLACKBOXES = wsb_slice

include tools/tools.mk

# A stamp holds the checksums of a stage's inputs, and any settings given as
# its argument, and is rewritten only when they change, so an edit that leaves
# a file's content alone reruns nothing. The new list goes to a file of the
# shell's own, so that two makes that check one stamp side by side never
# share it.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(FLOW_BUILD)/$(1)/1_synth.stamp: $$($(1)_RTL) tools/synth.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(call stamp,effort $$(SYNTH_EFFORT))

.PHONY: $(1)_synth
$(1)_synth: $(FLOW_BUILD)/$(1)/1_synth.v
endef

define layout_rules
$(FLOW_BUILD)/$(1)/2_floorplan.stamp: $(FLOW_BUILD)/$(1)/1_synth.v flow/common.tcl flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/3_pdn.stamp: $(FLOW_BUILD)/$(1)/2_floorplan.def flow/common.tcl flow/pdn.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/4_scan.stamp: $(FLOW_BUILD)/$(1)/3_pdn.def flow/common.tcl flow/scan_swap.tcl flow/$(1)/scan.tcl FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/5_place.stamp: $(FLOW_BUILD)/$(1)/4_scan.def flow/common.tcl flow/place.tcl flow/$(1)/place.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/5_place.png: $(FLOW_BUILD)/$(1)/5_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($(1)_MACROS)" LAYOUT=$$< PICTURE=$$@ \
	  openroad -no_splash -exit flow/picture.tcl > $$(basename $$@)_picture.log 2>&1

$(FLOW_BUILD)/$(1)/5_1_stitch.stamp: $(FLOW_BUILD)/$(1)/5_place.def flow/common.tcl flow/scan_stitch.tcl flow/$(1)/stitch.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/5_2_cts.stamp: $(FLOW_BUILD)/$(1)/5_1_stitch.def flow/common.tcl flow/stage_report.tcl flow/cts.tcl flow/$(1)/cts.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/5_3_route.stamp: $(FLOW_BUILD)/$(1)/5_2_cts.def flow/common.tcl flow/stage_report.tcl flow/route.tcl flow/$(1)/route.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/6_final.stamp: $(FLOW_BUILD)/$(1)/5_3_route.def flow/common.tcl flow/stage_report.tcl flow/finish.tcl flow/$(1)/finish.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

$(FLOW_BUILD)/$(1)/views/views.stamp: $(FLOW_BUILD)/$(1)/6_final.def flow/common.tcl flow/abstract.tcl flow/views.tcl flow/$(1)/views.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(stamp)

# The GDS is the routed DEF streamed with the kit's cell layouts. The SRAMs
# have abstracts only, so their cells stay empty.
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.def flow/stream_gds.py
	$$(call stream_gds,$(1))

# The detailed router's own rule check in OpenROAD, on a routed DEF, tile
# by tile and without the fillers. The report ends with the check's run time
# and peak memory.
$(FLOW_BUILD)/$(1)/%_check_drc.txt: $(FLOW_BUILD)/$(1)/%.def flow/stage_report.tcl flow/drc_check.tcl flow/$(1)/drc_check.tcl
	$$(call check_drc,$(1))

.PHONY: $(1)_floorplan $(1)_pdn $(1)_scan $(1)_place $(1)_stitch $(1)_cts $(1)_route $(1)_final $(1)_views $(1)_eco $(1)_check_drc
$(1)_floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)_pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)_scan: $(FLOW_BUILD)/$(1)/4_scan.odb
$(1)_place: $(FLOW_BUILD)/$(1)/5_place.odb $(FLOW_BUILD)/$(1)/5_place.png
$(1)_stitch: $(FLOW_BUILD)/$(1)/5_1_stitch.odb
$(1)_cts: $(FLOW_BUILD)/$(1)/5_2_cts.odb
$(1)_route: $(FLOW_BUILD)/$(1)/5_3_route.odb
$(1)_final: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds
$(1)_check_drc: $(FLOW_BUILD)/$(1)/6_final_check_drc.txt
$(1)_views: $(FLOW_BUILD)/$(1)/views/views.done

# An ECO round rewrites the final database, DEF, netlist and GDS in place.
$(1)_eco: $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call eco_round,$(1))
	$$(call stream_gds,$(1))
endef

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_BUILD)/$(1)/6_final.def -rd gds_file=$(FLOW_BUILD)/$(1)/6_final.gds \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd pin_type=251 -rd may_be_empty="fakeram*" \
	  -rd lef_files="$(PLATFORM_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	  -rd cell_gds="$(PLATFORM_GDS) $(wildcard $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/gds/$(m).gds))" \
	  > $(FLOW_BUILD)/$(1)/6_final_gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/$(1)/6_final_gds.log; exit 1; }
endef

# $(2) names the DEF when the target's stem does not
define check_drc
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$($(1)_MACROS)" LAYOUT=$(FLOW_BUILD)/$(1)/$(or $(2),$*).def \
	  REPORT=$(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.txt \
	  /usr/bin/time -f "%e %M" -o $(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.usage \
	  openroad -no_splash -exit flow/drc_check.tcl > $(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.log; exit 1; }
	read seconds kilobytes < $(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.usage; \
	  printf 'run              %.0f s, peak memory %.1f GB\n' $$seconds $$(echo "$$kilobytes / 1048576" | bc -l) \
	  >> $(FLOW_BUILD)/$(1)/$(or $(2),$*)_check_drc.txt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
