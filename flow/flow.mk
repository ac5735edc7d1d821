# Implementation flow by level. Each stage saves a database and a DEF under
# build/LEVEL, and runs again only when the content of its inputs changes.

FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
SYNTH_EFFORT ?= high

FLOW_LEVELS = wsb_slice wsb_top
LAYOUT_LEVELS = wsb_slice

COMMON_RTL = rtl/wsb_pkg.sv $(sort $(wildcard rtl/common/*.sv))
wsb_slice_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
wsb_top_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/wsb_slice.sv
wsb_slice_MACROS = fakeram_32x46 fakeram_256x64 fakeram7_128x64
wsb_top_MACROS = fakeram7_256x32 fakeram7_64x28
wsb_top_BLACKBOXES = wsb_slice

include tools/tools.mk

# A stamp holds the checksums of a stage's inputs, and any settings given as
# its argument, and is rewritten only when they change, so an edit that leaves
# a file's content alone reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
$(FLOW_BUILD)/$(1)/2_floorplan.stamp: $(FLOW_BUILD)/$(1)/1_synth.v flow/common.tcl flow/floorplan.tcl flow/$(1)/floorplan.tcl $(wildcard constraints/$(1)/*.sdc) FORCE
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

.PHONY: $(1)_floorplan $(1)_pdn $(1)_scan $(1)_place
$(1)_floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)_pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)_scan: $(FLOW_BUILD)/$(1)/4_scan.odb
$(1)_place: $(FLOW_BUILD)/$(1)/5_place.odb $(FLOW_BUILD)/$(1)/5_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
