# Llandovery-TSC: top-level make targets

THREADS ?= 4
export THREADS

.PHONY: all test bench lock early signoff model clean

all: test

include tb/bench.mk
include flow/flow.mk
include flow/views.mk
include flow/checks.mk
include tb/checks.mk
include eco/eco.mk

lock:
	signoff lock

bench:
	signoff run signoff/tsc.toml --only lock,design,bench --out build/signoff-bench

test: bench

# The whole sign-off: the flow to GDS, the sign-off command in both modes at every corner, then
# the project's own checks on the final database, each also on a bad copy where it must fail;
# then the same for the ECO database with the hrdata pin buffers (eco/eco.mk). The four-state
# testbench reads only the RTL, which the ECO leaves as it is, so it runs once.
SIGNOFF_OUT := build/signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-report gray-report cell-report clock-report-fault gray-report-fault cell-report-fault \
  check-floorplan check-floorplan-broken check-floorplan-reserved scan-flush scan-flush-fault reset-x reset-x-fault reset-x-netlist \
  views-check views-check-fault

signoff: gds views
	signoff run signoff/tsc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) bench-x bench-x-fault CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_NETLIST=$(FLOW_BUILD)/final.v \
	  CHECK_STAGE=final RESET_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*

# the continuous-integration sequence; each step prints PASS or FAIL and the summary line counts them
.PHONY: ci
ci:
	@bash scripts/ci_steps.sh
