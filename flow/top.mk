# Top level on the slice abstract and timing views: floorplan, grid, scan
# flops, placement, early drop run, scan stitching, clock tree and routing.
# Include after flow/flow.mk.

TOP_BUILD = $(FLOW_BUILD)/wsb_top

# The abstract comes from the routed slice once it exists, else from the
# placed one. The Liberty views come from the slice's own view stage.
SLICE_SOURCE ?= $(firstword $(wildcard $(FLOW_BUILD)/wsb_slice/6_final.odb) $(FLOW_BUILD)/wsb_slice/5_place.odb)
SLICE_VIEWS ?= $(FLOW_BUILD)/wsb_slice/views
SLICE_LEF = $(SLICE_VIEWS)/wsb_slice.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/wsb_slice_slow.lib
SLICE_LIB_FAST = $(SLICE_VIEWS)/wsb_slice_fast.lib
SLICE_LIB_TYPICAL = $(SLICE_VIEWS)/wsb_slice_typical.lib

# kit
# The top reads a copy of the platform whose technology LEF enables the
# OVERLAP layer, on which the slice abstract draws its L. The variable is
# private, so the slice's own stages and synthesis keep the platform itself.
KIT_SOURCE := $(PLATFORM_DIR)
TOP_KIT = $(FLOW_BUILD)/kit/asap7
TOP_KIT_LEF = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef

$(TOP_KIT_LEF): flow/tech_lef.tcl
	tclsh flow/tech_lef.tcl $(KIT_SOURCE) $(TOP_KIT)

# abstract
# The slice database is an input, never a target, so that a top run does not
# rebuild the slice. Its checksum goes into the stamp instead.
$(SLICE_VIEWS)/wsb_slice.stamp: $(TOP_KIT_LEF) flow/common.tcl flow/abstract.tcl FORCE
	@test -f $(SLICE_SOURCE) || { echo "no slice database $(SLICE_SOURCE)"; exit 1; }
	$(call stamp,$(shell md5sum $(SLICE_SOURCE)))

$(SLICE_LEF): export SOURCE_DB = $(SLICE_SOURCE)
$(SLICE_LEF): private PLATFORM_DIR = $(TOP_KIT)
$(SLICE_LEF): $(SLICE_VIEWS)/%.lef: $(SLICE_VIEWS)/%.stamp
	$(call layout_stage,flow/abstract.tcl)

# mean clock latency of the slice's registers, for the top's finishing stage
SLICE_CLOCK_MEAN = $(SLICE_VIEWS)/clock_mean.txt

$(SLICE_VIEWS)/clock_mean.stamp: flow/common.tcl flow/stage_report.tcl flow/wsb_slice/clock_mean.tcl \
  $(wildcard constraints/wsb_slice/*.sdc) FORCE
	@test -f $(SLICE_SOURCE) || { echo "no slice database $(SLICE_SOURCE)"; exit 1; }
	$(call stamp,$(shell md5sum $(SLICE_SOURCE)))

$(SLICE_CLOCK_MEAN): $(SLICE_VIEWS)/clock_mean.stamp
	SOURCE_DB=$(SLICE_SOURCE) CLOCK_MEAN=$@ LEVEL=wsb_slice RESULTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(wsb_slice_MACROS)" $(LAYOUT_TOOL) -exit flow/wsb_slice/clock_mean.tcl > $(@D)/clock_mean.log 2>&1 \
	  || { tail -20 $(@D)/clock_mean.log; exit 1; }

# stages
TOP_SCRIPTS = flow/common.tcl $(TOP_KIT_LEF) $(SLICE_LEF)
TOP_SDC = $(wildcard constraints/wsb_top/*.sdc)

$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_SCRIPTS) flow/wsb_top/floorplan.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.def $(TOP_SCRIPTS) flow/wsb_top/pdn.tcl flow/wsb_top/grid.tcl FORCE
	$(stamp)

$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.def $(TOP_KIT_LEF) flow/common.tcl flow/scan_swap.tcl flow/wsb_top/scan.tcl FORCE
	$(stamp)

# placement base
# The top is placed from the placement of the RTL of commit TOP_PLACE_BASE,
# and the present netlist comes in as a change. The base RTL is the present
# RTL with flow/wsb_top/place_base.patch applied, checked file by file against
# flow/wsb_top/place_base.md5. With TOP_PLACE_BASE empty, the top is placed
# anew.
TOP_PLACE_BASE ?= 3937bf5
TOP_BASE_BUILD = $(FLOW_BUILD)/place_base
TOP_PLACE_PATCH = flow/wsb_top/place_base.patch
TOP_PLACE_SUMS = flow/wsb_top/place_base.md5
TOP_PLACE_COMMON = $(TOP_BUILD)/4_scan.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) flow/wsb_top/corners.tcl \
  flow/wsb_top/place_arms.tcl flow/wsb_top/place_report.tcl $(TOP_SDC)

ifeq ($(TOP_PLACE_BASE),)
TOP_PLACE_SCRIPT = flow/wsb_top/place.tcl
$(TOP_BUILD)/5_place.stamp: $(TOP_PLACE_COMMON) flow/wsb_top/place.tcl FORCE
	$(stamp)
else
TOP_PLACE_SCRIPT = flow/wsb_top/place_eco.tcl
$(TOP_BUILD)/5_place.stamp: $(TOP_PLACE_COMMON) flow/wsb_top/place_eco.tcl tools/layout_hooks.tcl \
  $(TOP_BUILD)/4_scan.v $(TOP_BASE_BUILD)/wsb_top/5_place.odb FORCE
	$(call stamp,base $(TOP_PLACE_BASE))

$(TOP_BASE_BUILD)/src.stamp: $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) $(TOP_PLACE_PATCH) $(TOP_PLACE_SUMS) FORCE
	$(stamp)

$(TOP_BASE_BUILD)/src/done: $(TOP_BASE_BUILD)/src.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $(TOP_PLACE_PATCH)
	cd $(@D) && md5sum --quiet -c $(CURDIR)/$(TOP_PLACE_SUMS)
	touch $@

# The base is placed by the same stages, in a build folder of its own, on
# the same slice views and kit.
$(TOP_BASE_BUILD)/wsb_top/5_place.odb: $(TOP_BASE_BUILD)/src/done $(SLICE_LEF) $(SLICE_LIB_SLOW) FORCE
	$(MAKE) --no-print-directory FLOW_BUILD=$(TOP_BASE_BUILD) RTL_ROOT=$(TOP_BASE_BUILD)/src/rtl TOP_PLACE_BASE= \
	  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_SOURCE=$(SLICE_SOURCE) TOP_KIT=$(TOP_KIT) $@

$(TOP_BUILD)/5_place.odb: export PLACE_BASE = $(TOP_BASE_BUILD)/wsb_top/5_place.odb
endif

# The patch and checksums are made from the base commit by this target.
.PHONY: top-place-base
top-place-base:
	{ echo "Made by make top-place-base: turns the present RTL into that of $(TOP_PLACE_BASE)."; echo; \
	  git diff -R $(TOP_PLACE_BASE) -- rtl; } > $(TOP_PLACE_PATCH)
	rm -rf $(TOP_BASE_BUILD)/sums && mkdir -p $(TOP_BASE_BUILD)/sums
	git archive $(TOP_PLACE_BASE) rtl | tar -x -C $(TOP_BASE_BUILD)/sums
	cd $(TOP_BASE_BUILD)/sums && find rtl -type f | sort | xargs md5sum > $(CURDIR)/$(TOP_PLACE_SUMS)

$(TOP_BUILD)/5_1_stitch.stamp: $(TOP_BUILD)/5_place.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) flow/wsb_top/corners.tcl \
  flow/wsb_top/figures.tcl flow/wsb_top/stitch.tcl flow/wsb_top/side_bands.tcl flow/wsb_top/grid.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/5_2_cts.stamp: $(TOP_BUILD)/5_1_stitch.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
  flow/stage_report.tcl flow/wsb_top/corners.tcl flow/wsb_top/figures.tcl flow/wsb_top/cts.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/5_3_global_route.stamp: $(TOP_BUILD)/5_2_cts.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
  flow/stage_report.tcl flow/wsb_top/corners.tcl flow/wsb_top/figures.tcl flow/wsb_top/global_route.tcl \
  flow/wsb_top/crossings.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/5_4_route.stamp: $(TOP_BUILD)/5_3_global_route.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
  flow/stage_report.tcl flow/wsb_top/corners.tcl flow/wsb_top/figures.tcl flow/wsb_top/route.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/5_4_route.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_LIB_TYPICAL) $(SLICE_CLOCK_MEAN) \
  flow/stage_report.tcl flow/wsb_top/corners.tcl flow/wsb_top/figures.tcl flow/wsb_top/finish.tcl flow/useful_skew.tcl flow/clock_leaves.tcl flow/path_drive.tcl \
  $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/top_ir.stamp: $(TOP_BUILD)/5_1_stitch.def $(TOP_SCRIPTS) flow/top_ir.tcl FORCE
	$(stamp)

$(TOP_BUILD)/6_global_route.stamp: $(TOP_BUILD)/5_place.def $(TOP_SCRIPTS) flow/top_congestion.tcl flow/wsb_top/crossings.tcl FORCE
	$(stamp)

# hand-off views of the top: its abstract, and a Liberty view and constraints
# for each corner, each written in a session of its own
$(TOP_BUILD)/views/views.stamp: $(TOP_BUILD)/6_final.def $(TOP_SCRIPTS) $(SLICE_LIB_SLOW) $(SLICE_VIEWS)/wsb_slice_typical.lib \
  $(SLICE_LIB_FAST) flow/views.tcl flow/wsb_top/views.tcl flow/wsb_top/abstract.tcl $(TOP_SDC) FORCE
	$(stamp)

$(TOP_BUILD)/views/views.done: export SLICE_LEF := $(SLICE_LEF)
$(TOP_BUILD)/views/views.done: export SLICE_VIEWS := $(SLICE_VIEWS)
$(TOP_BUILD)/views/views.done: private PLATFORM_DIR = $(TOP_KIT)

.PHONY: wsb_top_views
wsb_top_views: $(TOP_BUILD)/views/views.done

TOP_STAGES = $(foreach stage,2_floorplan 3_pdn 5_place 5_1_stitch 5_2_cts 5_3_global_route 5_4_route 6_final 6_global_route,$(TOP_BUILD)/$(stage).odb) \
  $(TOP_BUILD)/top_ir.txt

$(TOP_STAGES): export SLICE_LEF := $(SLICE_LEF)
$(TOP_STAGES): export SLICE_LIB_SLOW := $(SLICE_LIB_SLOW)
$(TOP_STAGES): export SLICE_LIB_FAST := $(SLICE_LIB_FAST)
$(TOP_STAGES): export SLICE_LIB_TYPICAL := $(SLICE_LIB_TYPICAL)

$(TOP_STAGES) $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/5_place.png: private PLATFORM_DIR = $(TOP_KIT)

$(TOP_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/2_floorplan.stamp
	$(call layout_stage,flow/wsb_top/floorplan.tcl)

$(TOP_BUILD)/3_pdn.odb: $(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/3_pdn.stamp
	$(call layout_stage,flow/wsb_top/pdn.tcl)

$(TOP_BUILD)/5_place.odb: $(FLOW_BUILD)/%/5_place.odb: $(FLOW_BUILD)/%/5_place.stamp
	$(call layout_stage,$(TOP_PLACE_SCRIPT))

$(TOP_BUILD)/top_ir.txt: $(FLOW_BUILD)/%/top_ir.txt: $(FLOW_BUILD)/%/top_ir.stamp
	$(call layout_stage,flow/top_ir.tcl)

$(TOP_BUILD)/6_global_route.odb: $(FLOW_BUILD)/%/6_global_route.odb: $(FLOW_BUILD)/%/6_global_route.stamp
	$(call layout_stage,flow/top_congestion.tcl)

$(TOP_BUILD)/5_1_stitch.odb: $(FLOW_BUILD)/%/5_1_stitch.odb: $(FLOW_BUILD)/%/5_1_stitch.stamp
	$(call layout_stage,flow/wsb_top/stitch.tcl)

$(TOP_BUILD)/5_2_cts.odb: $(FLOW_BUILD)/%/5_2_cts.odb: $(FLOW_BUILD)/%/5_2_cts.stamp
	$(call layout_stage,flow/wsb_top/cts.tcl)

$(TOP_BUILD)/5_3_global_route.odb: $(FLOW_BUILD)/%/5_3_global_route.odb: $(FLOW_BUILD)/%/5_3_global_route.stamp
	$(call layout_stage,flow/wsb_top/global_route.tcl)

$(TOP_BUILD)/5_4_route.odb: $(FLOW_BUILD)/%/5_4_route.odb: $(FLOW_BUILD)/%/5_4_route.stamp
	$(call layout_stage,flow/wsb_top/route.tcl)

$(TOP_BUILD)/6_final.odb: export SLICE_CLOCK_MEAN := $(SLICE_CLOCK_MEAN)
$(TOP_BUILD)/6_final.odb: $(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/6_final.stamp
	$(call layout_stage,flow/wsb_top/finish.tcl)

# The top's GDS takes the slice from the slice's own GDS, and the kit's cells
# that both hold from the kit's files alone. With the OVERLAP layer in the
# technology LEF, the GDS reader dropped every VIA12 and VIA23 of the DEF
# (1.5 million, with a warning each), so the stream reads the kit's own
# technology LEF and a copy of the slice abstract without its L.
SLICE_GDS = $(dir $(SLICE_SOURCE))6_final.gds
SLICE_STREAM_LEF = $(TOP_BUILD)/wsb_slice_stream.lef

$(SLICE_STREAM_LEF): $(SLICE_LEF)
	awk '/^ *LAYER OVERLAP ;/ { skip = 1; next } skip && /^ *(LAYER|END)/ { skip = 0 } !skip' $< > $@

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(SLICE_GDS) $(SLICE_STREAM_LEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd pin_type=251 -rd may_be_empty="fakeram*" -rd keep_first=1 \
	  -rd lef_files="$(PLATFORM_LEFS) $(foreach m,$(wsb_top_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_STREAM_LEF)" \
	  -rd cell_gds="$(PLATFORM_GDS) $(wildcard $(foreach m,$(wsb_top_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)) $(SLICE_GDS)" \
	  > $(TOP_BUILD)/6_final_gds.log 2>&1 || { tail -5 $(TOP_BUILD)/6_final_gds.log; exit 1; }
	@! grep -m 3 "Invalid via\|Macro not found" $(TOP_BUILD)/6_final_gds.log || { rm $@; exit 1; }

# ECO round on the routed top, with the last sign-off timing run's
# parasitics where they are newer than the database; the GDS is written again.
.PHONY: wsb_top_eco
wsb_top_eco: export SLICE_LEF := $(SLICE_LEF)
wsb_top_eco: export SLICE_LIB_SLOW := $(SLICE_LIB_SLOW)
wsb_top_eco: export SLICE_LIB_FAST := $(SLICE_LIB_FAST)
wsb_top_eco: private PLATFORM_DIR = $(TOP_KIT)
wsb_top_eco: $(TOP_BUILD)/6_final.odb $(SLICE_STREAM_LEF)
	$(call eco_round,wsb_top)
	$(MAKE) $(TOP_BUILD)/6_final.gds

# pictures
$(TOP_BUILD)/5_place.png: $(TOP_BUILD)/5_place.def $(SLICE_LEF) flow/wsb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(wsb_top_MACROS)" SLICE_LEF=$(SLICE_LEF) \
	  LAYOUT=$< PICTURE=$@ openroad -no_splash -exit flow/wsb_top/picture.tcl > $(basename $@)_picture.log 2>&1

$(TOP_BUILD)/6_congestion.png: $(TOP_BUILD)/6_global_route.odb flow/wsb_top/congestion_map.py
	python3 flow/wsb_top/congestion_map.py $(TOP_BUILD)/6_congestion_bins.csv $@

$(TOP_BUILD)/5_3_crossings.png: $(TOP_BUILD)/5_3_global_route.odb flow/wsb_top/congestion_map.py
	python3 flow/wsb_top/congestion_map.py $(TOP_BUILD)/5_3_crossings_bins.csv $@

.PHONY: wsb_slice_abstract wsb_top_floorplan wsb_top_pdn wsb_top_scan wsb_top_place wsb_top_ir wsb_top_congestion \
  wsb_top_stitch wsb_top_cts wsb_top_global_route wsb_top_route wsb_top_final
wsb_slice_abstract: $(SLICE_LEF)
wsb_top_floorplan: $(TOP_BUILD)/2_floorplan.odb
wsb_top_pdn: $(TOP_BUILD)/3_pdn.odb
wsb_top_scan: $(TOP_BUILD)/4_scan.odb
wsb_top_place: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/5_place.png
wsb_top_ir: $(TOP_BUILD)/top_ir.txt
wsb_top_congestion: $(TOP_BUILD)/6_global_route.odb $(TOP_BUILD)/6_congestion.png
wsb_top_stitch: $(TOP_BUILD)/5_1_stitch.odb
wsb_top_cts: $(TOP_BUILD)/5_2_cts.odb
wsb_top_global_route: $(TOP_BUILD)/5_3_global_route.odb $(TOP_BUILD)/5_3_crossings.png
wsb_top_route: $(TOP_BUILD)/5_4_route.odb
wsb_top_final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
