# Checks across the two levels: timing of the flat design with the clock
# arrival at both levels, the cell mix of each level and the IR drop of the
# two levels added. They read the present databases and build nothing of the
# flow, so every target runs afresh. Include after flow/flow.mk.

CHECKS_BUILD = $(FLOW_BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMER ?= $(LAYOUT_TOOL)
CHECK_KIT = $(FLOW_BUILD)/kit/asap7
CHECK_SLICE_LEF = $(FLOW_BUILD)/wsb_slice/views/wsb_slice.lef
SLICE_FINAL = $(FLOW_BUILD)/wsb_slice/6_final

# The top is judged at its last stage. Until it is routed, its wires are
# estimated from the global routes.
TOP_LAST_STAGE ?= $(firstword $(foreach stage,6_final 5_4_route 5_3_global_route,\
  $(if $(wildcard $(FLOW_BUILD)/wsb_top/$(stage).odb),$(stage))) none)
TOP_LAST = $(FLOW_BUILD)/wsb_top/$(TOP_LAST_STAGE)
TOP_PARASITICS = $(if $(filter 5_3_global_route,$(TOP_LAST_STAGE)),global_route,extracted)
TOP_SPEF = $(CHECKS_BUILD)/spef/wsb_top$(if $(filter global_route,$(TOP_PARASITICS)),_global_route).spef
SLICE_SPEF = $(CHECKS_BUILD)/spef/wsb_slice.spef

# $(call write_level_spef,LEVEL,DATABASE,PARASITICS,PLATFORM,EXTRA_LEF)
define write_level_spef
	@mkdir -p $(CHECKS_BUILD)/spef
	LEVEL=$(1) SOURCE_DB=$(2) PARASITICS=$(3) PLATFORM_DIR=$(4) EXTRA_LEF=$(5) MACROS="$($(1)_MACROS)" \
	  SPEF_DIR=$(CHECKS_BUILD)/spef THREADS=$(CHECK_THREADS) $(LAYOUT_TOOL) -exit scripts/write_spef.tcl \
	  > $(CHECKS_BUILD)/spef/$(1).log 2>&1 || { tail -5 $(CHECKS_BUILD)/spef/$(1).log; exit 1; }
endef

.PHONY: slice-spef top-spef flat-timing cell-mix slice-ir ir-levels cross-check-tests

slice-spef:
	$(call write_level_spef,wsb_slice,$(SLICE_FINAL).odb,extracted,$(PLATFORM_DIR),)

top-spef:
	$(call write_level_spef,wsb_top,$(TOP_LAST).odb,$(TOP_PARASITICS),$(CHECK_KIT),$(CHECK_SLICE_LEF))

# eight sessions, each mode at the slow and the fast corner
flat-timing: slice-spef top-spef
	PLATFORM_DIR=$(CHECK_KIT) MACROS="$(wsb_slice_MACROS) $(wsb_top_MACROS)" STA_TOOL="$(CHECK_TIMER)" \
	  THREADS=$(CHECK_THREADS) scripts/flat_timing.sh $(CHECKS_BUILD)/timing $(SLICE_FINAL).v $(TOP_LAST).v \
	  $(SLICE_SPEF) $(TOP_SPEF) > $(CHECKS_BUILD)/flat_timing.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/flat_timing.txt; exit $$status

cell-mix:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	python3 scripts/cell_mix.py $(SLICE_FINAL).def --name wsb_slice \
	  $(foreach lef,$(PLATFORM_LEFS) $(foreach name,$(wsb_slice_MACROS),$(PLATFORM_DIR)/lef/$(name).lef),--lef $(lef)) || status=1; \
	python3 scripts/cell_mix.py $(TOP_LAST).def --name wsb_top --lef $(CHECK_SLICE_LEF) \
	  $(foreach lef,$(subst $(PLATFORM_DIR),$(CHECK_KIT),$(PLATFORM_LEFS)) $(foreach name,$(wsb_top_MACROS),$(CHECK_KIT)/lef/$(name).lef),--lef $(lef)) \
	  || status=1; \
	exit $$status

# The top's share comes from its own drop run, the slice's from the run below.
slice-ir: slice-spef
	@mkdir -p $(CHECKS_BUILD)/ir
	SOURCE_DB=$(SLICE_FINAL).odb SLICE_SPEF=$(SLICE_SPEF) OUT_DIR=$(CHECKS_BUILD)/ir PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACROS="$(wsb_slice_MACROS)" $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit scripts/slice_ir.tcl \
	  > $(CHECKS_BUILD)/ir/slice_ir.log 2>&1 || { tail -5 $(CHECKS_BUILD)/ir/slice_ir.log; exit 1; }

ir-levels: slice-ir
	python3 scripts/ir_levels.py $(FLOW_BUILD)/wsb_top/top_ir.txt $(CHECKS_BUILD)/ir/slice_ir.txt

# Each check above must fail on a doctored copy of its input.
cross-check-tests: slice-spef top-spef slice-ir
	STA_TOOL="$(CHECK_TIMER)" THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) scripts/test_cross_checks.sh \
	  $(SLICE_FINAL).def $(FLOW_BUILD)/wsb_top/top_ir.txt $(CHECKS_BUILD)/ir/slice_ir.txt \
	  $(SLICE_FINAL).v $(TOP_LAST).v $(SLICE_SPEF) $(TOP_SPEF)
