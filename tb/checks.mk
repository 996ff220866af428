# scan flush on the netlist and four-state reset simulation, both in Icarus

SIM_BUILD := build/sims
FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad
# CHECK_ODB from the command line or the environment, else the placed database
SCAN_ODB = $(if $(filter environment command,$(origin CHECK_ODB)),$(CHECK_ODB),$(FLOW_BUILD)/place.odb)
CHECK_NETLIST ?=
ASAP7_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
ASAP7_MODELS = $(sort $(wildcard $(ASAP7_VERILOG)/asap7sc7p5t_*.v)) $(ASAP7_VERILOG)/empty.v
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v
CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: scan-flush scan-flush-fault reset-x reset-x-fault reset-x-netlist

# The kit's Verilog holds the RVT cells only, so LVT and SLVT cells, which share their
# functions, are simulated with the RVT models.
define rvt_cells
	sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)
endef

# $(1) netlist, $(2) build folder
define scan_flush_build
	$(call rvt_cells,$(1),$(2)/scan_cells.v)
	iverilog -g2012 -o $(2)/scan_flush.vvp -s scan_flush_tb tb/scan_flush_tb.sv $(2)/scan_cells.v \
	  $(ASAP7_MODELS) $(SRAM_MODELS) > $(2)/scan_build.log 2>&1 || { tail -5 $(2)/scan_build.log; exit 1; }
endef

# $(1) build folder, $(2) extra environment
define scan_chains
	@mkdir -p $(1)
	@test -f $(SCAN_ODB) || { echo "SCAN FLUSH FAIL: $(SCAN_ODB) is missing"; exit 1; }
	$(2) CHECK_ODB=$(SCAN_ODB) SIM_BUILD=$(1) $(OPENROAD) -no_init -no_splash -threads 4 -exit tb/scan_chains.tcl \
	  > $(1)/scan_chains.log 2>&1 || { tail -5 $(1)/scan_chains.log; exit 1; }
	@grep -E "^scan (chains|fault)" $(1)/scan_chains.log
endef

scan-flush:
	$(call scan_chains,$(SIM_BUILD),)
	$(call scan_flush_build,$(or $(CHECK_NETLIST),$(SIM_BUILD)/scan_netlist.v),$(SIM_BUILD))
	vvp -n $(SIM_BUILD)/scan_flush.vvp +chains=$(SIM_BUILD)/scan_chains.txt > $(SIM_BUILD)/scan_flush.log 2>&1; \
	  status=$$?; cat $(SIM_BUILD)/scan_flush.log; \
	  test $$status -eq 0 && grep -q "^SCAN FLUSH PASS" $(SIM_BUILD)/scan_flush.log

# the flush must fail on a copy of the netlist in which two chains swap a scan input
scan-flush-fault:
	$(call scan_chains,$(SIM_BUILD)/fault,SCAN_BREAK=1)
	$(call scan_flush_build,$(SIM_BUILD)/fault/scan_fault.v,$(SIM_BUILD)/fault)
	@if vvp -n $(SIM_BUILD)/fault/scan_flush.vvp +chains=$(SIM_BUILD)/fault/scan_chains.txt \
	  > $(SIM_BUILD)/fault/scan_flush.log 2>&1; then \
	  cat $(SIM_BUILD)/fault/scan_flush.log; echo "scan-flush-fault: FAIL, the flush passed a broken chain"; exit 1; fi
	@grep -E "FAIL" $(SIM_BUILD)/fault/scan_flush.log || { \
	  tail -5 $(SIM_BUILD)/fault/scan_flush.log; echo "scan-flush-fault: FAIL, the flush did not run"; exit 1; }
	@echo "scan-flush-fault: PASS, the flush fails on the broken netlist"

# Icarus 13 cannot elaborate an assignment of a whole unpacked array (tsc_pilot_product,
# tsc_rotator, tsc_leakage_corrector) nor a slice of one on a port (tsc_compress rows), so the
# RTL is elaborated by yosys first. Its multiplexers pass X on as the conditional operator does,
# which is more pessimistic than an if statement.
# $(1) sources, $(2) build folder
define reset_x_rtl
	@mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p "read_verilog -sv -lib $(SRAM_MODELS) tb/models/icg_model.v; \
	  read_slang --keep-hierarchy --top tsc $(1); hierarchy -top tsc; proc; write_verilog -noattr $(2)/tsc_rtl.v" \
	  > /dev/null || { tail -5 $(2)/elaborate.log; exit 1; }
	iverilog -g2012 -o $(2)/reset_x.vvp -s reset_x_tb tb/reset_x_tb.sv $(2)/tsc_rtl.v $(SRAM_MODELS) \
	  tb/models/icg_model.v > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; exit 1; }
endef

reset-x:
	$(call reset_x_rtl,$(CHECK_RTL),$(SIM_BUILD)/reset)
	vvp -n $(SIM_BUILD)/reset/reset_x.vvp > $(SIM_BUILD)/reset/reset_x.log 2>&1; \
	  status=$$?; cat $(SIM_BUILD)/reset/reset_x.log; \
	  test $$status -eq 0 && grep -q "^RESET X PASS" $(SIM_BUILD)/reset/reset_x.log

# the bench must fail when eq_valid loses its reset
RESET_FAULT_FILE := $(SIM_BUILD)/reset_fault/tsc_output_queue.sv

reset-x-fault:
	@mkdir -p $(SIM_BUILD)/reset_fault
	sed "s/if (core_rst_early | core_rst) begin/if (1'b0) begin/" rtl/tsc_output_queue.sv > $(RESET_FAULT_FILE)
	@grep -q "if (1'b0) begin" $(RESET_FAULT_FILE) || { echo "reset-x-fault: FAIL, the fault was not made"; exit 1; }
	$(call reset_x_rtl,$(patsubst rtl/tsc_output_queue.sv,$(RESET_FAULT_FILE),$(CHECK_RTL)),$(SIM_BUILD)/reset_fault)
	@if vvp -n $(SIM_BUILD)/reset_fault/reset_x.vvp > $(SIM_BUILD)/reset_fault/reset_x.log 2>&1; then \
	  cat $(SIM_BUILD)/reset_fault/reset_x.log; echo "reset-x-fault: FAIL, the bench passed eq_valid without reset"; exit 1; fi
	@grep -E "FAIL" $(SIM_BUILD)/reset_fault/reset_x.log || { \
	  tail -5 $(SIM_BUILD)/reset_fault/reset_x.log; echo "reset-x-fault: FAIL, the bench did not run"; exit 1; }
	@echo "reset-x-fault: PASS, the bench fails when eq_valid has no reset"

# the same bench on the synthesized netlist with the kit's cell models
RESET_NETLIST ?= $(FLOW_BUILD)/synth.v

reset-x-netlist:
	@mkdir -p $(SIM_BUILD)/reset_netlist
	@test -f $(RESET_NETLIST) || { echo "RESET X FAIL: $(RESET_NETLIST) is missing"; exit 1; }
	$(call rvt_cells,$(RESET_NETLIST),$(SIM_BUILD)/reset_netlist/tsc_cells.v)
	iverilog -g2012 -o $(SIM_BUILD)/reset_netlist/reset_x.vvp -s reset_x_tb tb/reset_x_tb.sv \
	  $(SIM_BUILD)/reset_netlist/tsc_cells.v $(ASAP7_MODELS) $(SRAM_MODELS) \
	  > $(SIM_BUILD)/reset_netlist/build.log 2>&1 || { tail -5 $(SIM_BUILD)/reset_netlist/build.log; exit 1; }
	vvp -n $(SIM_BUILD)/reset_netlist/reset_x.vvp > $(SIM_BUILD)/reset_netlist/reset_x.log 2>&1; \
	  status=$$?; cat $(SIM_BUILD)/reset_netlist/reset_x.log; \
	  test $$status -eq 0 && grep -q "^RESET X PASS" $(SIM_BUILD)/reset_netlist/reset_x.log
