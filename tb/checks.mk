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

.PHONY: scan-flush scan-flush-fault reset-x reset-x-fault reset-x-netlist bench-x bench-x-fault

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
define rtl_elaborate
	@mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p "read_verilog -sv -lib $(SRAM_MODELS) tb/models/icg_model.v; \
	  read_slang --keep-hierarchy --top tsc $(1); hierarchy -top tsc; proc; write_verilog -noattr $(2)/tsc_rtl.v" \
	  > /dev/null || { tail -5 $(2)/elaborate.log; exit 1; }
endef

# $(1) sources, $(2) build folder
define reset_x_rtl
	$(call rtl_elaborate,$(1),$(2))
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

# The bench in four-state simulation, on the RTL as elaborated for reset-x. A bit that nothing
# drives is X here and reaches the ports, while Verilator's two-state runs read it as 0. A run
# passes when its last line is BENCH PASS and it has no BENCH FAIL.
# every bench run of design.json by default; CI runs registers alone
BENCH_X_TESTS ?= $(shell python3 -c "import json; print(' '.join(p.removeprefix('+test=') for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_X_JOBS ?= $(THREADS)
BENCH_X_TIMEOUT ?= 1800
BENCH_X_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# $(1) sources, $(2) build folder
define bench_x_build
	$(call rtl_elaborate,$(1),$(2))
	iverilog -g2012 -o $(2)/bench_x.vvp -s tsc_tb tb/tsc_tb.sv $(2)/tsc_rtl.v $(SRAM_MODELS) \
	  tb/models/icg_model.v > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; exit 1; }
endef

# $(1) build folder, $(2) tests; prints one line per run, and the number of runs that failed
define bench_x_run
	@test -n "$(strip $(2))" || { echo "bench-x: FAIL, no bench run is named"; exit 1; }
	@rm -f $(1)/test=*.log $(1)/test=*.status
	@printf '%s\n' $(2) | xargs -P $(BENCH_X_JOBS) -I{} sh -c 'start=$$(date +%s); \
	  timeout $(BENCH_X_TIMEOUT) vvp -n $(1)/bench_x.vvp +test={} +period_ns=$(BENCH_X_PERIOD) \
	  > $(1)/test={}.log 2>&1; echo "exit $$? after $$(( $$(date +%s) - start )) s" > $(1)/test={}.status'
	@failed=0; for test in $(2); do log=$(1)/test=$$test.log; \
	  last=$$(grep -v '^$$' $$log 2>/dev/null | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
	  else verdict="FAIL ($$(grep -m1 'BENCH FAIL' $$log 2>/dev/null || echo "$$last"))"; failed=$$((failed + 1)); fi; \
	  printf '%-22s %-20s %s\n' "test=$$test" "$$(cat $(1)/test=$$test.status 2>/dev/null)" "$$verdict"; \
	done; echo "bench-x: $$failed of $(words $(2)) runs failed"; test $$failed -eq 0
endef

bench-x:
	$(call bench_x_build,$(CHECK_RTL),$(SIM_BUILD)/bench_x)
	$(call bench_x_run,$(SIM_BUILD)/bench_x,$(BENCH_X_TESTS))

# the four-state bench must fail on a copy of deskew that leaves the diagonal of older_than
# (a lane compared with itself) undriven, which two-state simulation reads as the 0 it should be
BENCH_X_FAULT_FILE := $(SIM_BUILD)/bench_x_fault/tsc_deskew.sv
BENCH_X_FAULT_TEST := registers

bench-x-fault:
	@mkdir -p $(SIM_BUILD)/bench_x_fault
	sed "/assign older_than\[lane\]\[lane\] = 1'b0;/d" rtl/tsc_deskew.sv > $(BENCH_X_FAULT_FILE)
	@test "$$(grep -c 'older_than\[lane\]\[lane\]' rtl/tsc_deskew.sv)" -eq 1 \
	  && ! grep -q 'older_than\[lane\]\[lane\]' $(BENCH_X_FAULT_FILE) \
	  || { echo "bench-x-fault: FAIL, the fault was not made"; exit 1; }
	$(call bench_x_build,$(patsubst rtl/tsc_deskew.sv,$(BENCH_X_FAULT_FILE),$(CHECK_RTL)),$(SIM_BUILD)/bench_x_fault)
	@if $(MAKE) --no-print-directory bench-x-fault-run > $(SIM_BUILD)/bench_x_fault/run.log 2>&1; then \
	  cat $(SIM_BUILD)/bench_x_fault/run.log; echo "bench-x-fault: FAIL, the bench passed the undriven bits"; exit 1; fi
	@cat $(SIM_BUILD)/bench_x_fault/run.log
	@grep -q "^test=$(BENCH_X_FAULT_TEST) .* FAIL (BENCH FAIL" $(SIM_BUILD)/bench_x_fault/run.log || { \
	  echo "bench-x-fault: FAIL, the bench did not run to its verdict"; exit 1; }
	@echo "bench-x-fault: PASS, the four-state bench fails when deskew leaves older_than's diagonal undriven"

.PHONY: bench-x-fault-run
bench-x-fault-run:
	$(call bench_x_run,$(SIM_BUILD)/bench_x_fault,$(BENCH_X_FAULT_TEST))
