# the tool include defines SIM_FOUR_STATE for RTL and SIM_GATES for netlists
# with the kit's cell models, each called with a file list and a top module

VERIFY_BUILD ?= $(or $(FLOW_BUILD),build)/verify
VERIFY_SEED ?= 1
VERIFY_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CELL_MODEL_DIR ?= $(VERIFY_FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)

# netlists, synthesized until the routed ones replace them
SLICE_NETLIST ?= $(or $(FLOW_BUILD),build)/wsb_slice/1_synth.v
TOP_NETLIST ?= $(or $(FLOW_BUILD),build)/wsb_top/1_synth.v
SCAN_SLICE_NETLIST ?= $(SLICE_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)

VERIFY_RTL = rtl/wsb_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)) sim/ICGx1_ASAP7_75t_R.sv
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.sv))
GATE_MODELS = $(CELL_MODELS) $(VERIFY_BUILD)/cell_flavors.v

# the faulty model is the top's stream table, the only macro of its kind, so
# exactly status bit 38 (macro 36) must fail
FAULT_MODEL = verify/fault/fakeram7_256x32.sv
FAULT_MACROS = $(filter-out rtl/macros/$(notdir $(FAULT_MODEL)),$(MACRO_MODELS)) $(FAULT_MODEL)
FAULT_EXPECT = 1000000000

define verify_newline


endef

# $(call verify_sim,RUN,SIMULATOR,FILES,TOP,PLUSARGS,CLOSING)
define verify_sim
	$(if $(value $(2)),,$(error $(2) is not defined))
	$(shell mkdir -p $(VERIFY_BUILD))
	$(file >$(VERIFY_BUILD)/$(1).f,$(subst $(eval) ,$(verify_newline),$(strip $(3))))
	$(call $(2),$(VERIFY_BUILD)/$(1).f,$(4)) $(5) > $(VERIFY_BUILD)/$(1).log 2>&1 \
	  || { grep -i -e fail -e error $(VERIFY_BUILD)/$(1).log | head -60; echo "$(1) failed, log in $(VERIFY_BUILD)/$(1).log"; exit 1; }
	@grep -q '^$(6): [0-9]* passed, 0 failed$$' $(VERIFY_BUILD)/$(1).log \
	  || { tail -20 $(VERIFY_BUILD)/$(1).log; echo "$(1) gave no passing result"; exit 1; }
	@grep -v -e '^  ' -e 'warning' $(VERIFY_BUILD)/$(1).log | tail -6
	@grep -e '^  .*FAIL' $(VERIFY_BUILD)/$(1).log || true
endef

define verify_netlists
	@for netlist in $(1); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
endef

.PHONY: reset-x reset-x-netlist mbist-rtl mbist-netlist mbist-verilator scan-shift scan-shift-slice verify-lint

$(VERIFY_BUILD)/cell_flavors.v: verify/cell_flavors.py $(CELL_MODELS)
	@mkdir -p $(@D)
	python3 verify/cell_flavors.py $@ $(CELL_MODELS)

reset-x:
	$(call verify_sim,reset_x_rtl,SIM_FOUR_STATE,$(VERIFY_RTL) $(MACRO_MODELS) verify/verify_tap.sv verify/reset_x_tb.sv,reset_x_tb,,reset-x)

reset-x-netlist: $(VERIFY_BUILD)/cell_flavors.v
	$(call verify_netlists,$(SLICE_NETLIST) $(TOP_NETLIST))
	$(call verify_sim,reset_x_netlist,SIM_GATES,$(GATE_MODELS) $(MACRO_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) verify/verify_tap.sv verify/reset_x_tb.sv,reset_x_tb,,reset-x)

mbist-rtl:
	$(call verify_sim,mbist_rtl,SIM_FOUR_STATE,$(VERIFY_RTL) $(MACRO_MODELS) verify/verify_tap.sv verify/mbist_tb.sv,mbist_tb,,mbist)
	$(call verify_sim,mbist_rtl_fault,SIM_FOUR_STATE,$(VERIFY_RTL) $(FAULT_MACROS) verify/verify_tap.sv verify/mbist_tb.sv,mbist_tb,+expect_fail=$(FAULT_EXPECT),mbist)

mbist-netlist: $(VERIFY_BUILD)/cell_flavors.v
	$(call verify_netlists,$(SLICE_NETLIST) $(TOP_NETLIST))
	$(call verify_sim,mbist_netlist,SIM_GATES,$(GATE_MODELS) $(MACRO_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) verify/verify_tap.sv verify/mbist_tb.sv,mbist_tb,,mbist)
	$(call verify_sim,mbist_netlist_fault,SIM_GATES,$(GATE_MODELS) $(FAULT_MACROS) $(SLICE_NETLIST) $(TOP_NETLIST) verify/verify_tap.sv verify/mbist_tb.sv,mbist_tb,+expect_fail=$(FAULT_EXPECT),mbist)

# chains must be stitched in both netlists
scan-shift: $(VERIFY_BUILD)/cell_flavors.v
	$(call verify_netlists,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	$(call verify_sim,scan_shift,SIM_GATES,$(GATE_MODELS) $(MACRO_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) verify/scan_chains.sv verify/scan_tb.sv,scan_tb,,scan-shift)

scan-shift-slice: $(VERIFY_BUILD)/cell_flavors.v
	$(call verify_netlists,$(SCAN_SLICE_NETLIST))
	$(call verify_sim,scan_shift_slice,SIM_GATES,$(GATE_MODELS) $(MACRO_MODELS) $(SCAN_SLICE_NETLIST) verify/scan_chains.sv verify/scan_slice_tb.sv,scan_slice_tb,,scan-shift)

# the benches must also build in Verilator
VERIFY_LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-BLKSEQ --timing

verify-lint:
	$(VERIFY_LINT) --top-module reset_x_tb $(VERIFY_RTL) $(MACRO_MODELS) verify/verify_tap.sv verify/reset_x_tb.sv
	$(VERIFY_LINT) --top-module mbist_tb $(VERIFY_RTL) $(MACRO_MODELS) verify/verify_tap.sv verify/mbist_tb.sv
	$(VERIFY_LINT) --top-module scan_tb $(VERIFY_RTL) $(MACRO_MODELS) verify/scan_chains.sv verify/scan_tb.sv
	$(VERIFY_LINT) --top-module scan_slice_tb $(VERIFY_RTL) $(MACRO_MODELS) verify/scan_chains.sv verify/scan_slice_tb.sv
	verilator --lint-only -Wall $(FAULT_MODEL)

# the memory test bench in two states, built in about three minutes
VERIFY_THREADS ?= $(or $(FLOW_THREADS),8)

mbist-verilator:
	@mkdir -p $(VERIFY_BUILD)
	verilator --binary --timing -j $(VERIFY_THREADS) -Wno-TIMESCALEMOD --top-module mbist_tb --Mdir $(VERIFY_BUILD)/mbist_verilator -o mbist_tb \
	  $(VERIFY_RTL) $(MACRO_MODELS) verify/verify_tap.sv verify/mbist_tb.sv > $(VERIFY_BUILD)/mbist_verilator_build.log 2>&1 \
	  || { tail -30 $(VERIFY_BUILD)/mbist_verilator_build.log; exit 1; }
	$(VERIFY_BUILD)/mbist_verilator/mbist_tb > $(VERIFY_BUILD)/mbist_verilator.log 2>&1 || { tail -60 $(VERIFY_BUILD)/mbist_verilator.log; exit 1; }
	@grep '^mbist: [0-9]* passed, 0 failed$$' $(VERIFY_BUILD)/mbist_verilator.log
