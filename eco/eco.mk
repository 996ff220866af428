# Buffers at the hrdata pins, an ECO on the flow's final database

ECO_BUILD ?= build/eco
ECO_BASE_BUILD := build/flow
ECO_THREADS ?= $(FLOW_THREADS)
ECO_SCRIPTS := eco
ECO_SIGNOFF_OUT := build/signoff-eco
export ECO_BUILD ECO_SCRIPTS

# OpenROAD session $(1) of the ECO with its log, run time and peak memory
define eco_session
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "$(1): $(ECO_BUILD)/logs/$(1).log"
	@ECO_BASE=$(ECO_BASE_BUILD) FLOW_BUILD=$(ECO_BUILD) /usr/bin/time -f "$(1): %e s, %M kB" -o $(ECO_BUILD)/logs/$(1).time \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(ECO_SCRIPTS)/$(1).tcl \
	  > $(ECO_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  cat $(ECO_BUILD)/logs/$(1).time; grep -E "^eco:" $(ECO_BUILD)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(ECO_BUILD)/logs/$(1).log; rm -f $@; exit 1; fi
endef

.PHONY: eco-place eco-route eco-gds eco-views eco-checks eco-signoff

# The views and checks of the ECO database run in a make of their own with FLOW_BUILD set to
# the ECO's folder, where the stages below are already built.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

eco-place: $(ECO_BUILD)/placed.odb
eco-route: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/tsc.gds

$(ECO_BUILD)/eco_place.stamp: $(ECO_BASE_BUILD)/tsc.gds FORCE
	$(call hash_stamp,$(ECO_BASE_BUILD)/final.odb $(ECO_SCRIPTS)/pin_buffers.tcl $(ECO_SCRIPTS)/wire_boxes.tcl $(FLOW_SCRIPTS)/fill.tcl,)

$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/eco_place.stamp
	$(call eco_session,pin_buffers)

$(ECO_BUILD)/eco_route.stamp: $(ECO_BUILD)/placed.odb FORCE
	$(call hash_stamp,$(ECO_BUILD)/eco_place.stamp $(ECO_SCRIPTS)/route_scratch.tcl $(ECO_SCRIPTS)/wire_boxes.tcl,)

$(ECO_BUILD)/wires.tcl: $(ECO_BUILD)/eco_route.stamp
	$(call eco_session,route_scratch)

$(ECO_BUILD)/eco_splice.stamp: $(ECO_BUILD)/wires.tcl FORCE
	$(call hash_stamp,$(ECO_BUILD)/wires.tcl $(ECO_SCRIPTS)/splice.tcl,)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_splice.stamp
	$(call eco_session,splice)

$(ECO_BUILD)/tsc.gds: $(ECO_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/tsc.gds

# the floorplan rules hold the ECO's database to the flow's floorplan
$(ECO_BUILD)/floorplan.odb: $(ECO_BASE_BUILD)/floorplan.odb
	cp $< $@

endif

# views and own checks of the ECO database, by the same targets as the flow database's
ECO_MAKE = $(MAKE) FLOW_BUILD=$(ECO_BUILD) FINAL_STAGE=final SIM_BUILD=$(ECO_BUILD)/sims CHECKS_BUILD=$(ECO_BUILD)/checks

eco-views: $(ECO_BUILD)/tsc.gds
	$(ECO_MAKE) views

eco-checks: eco-views $(ECO_BUILD)/floorplan.odb
	$(ECO_MAKE) -k $(OWN_CHECKS) port-edges port-edges-fault CHECK_ODB=$(ECO_BUILD)/final.odb \
	  CHECK_NETLIST=$(ECO_BUILD)/final.v CHECK_STAGE=final RESET_NETLIST=$(ECO_BUILD)/final.v

eco-signoff: eco-views
	signoff run signoff/tsc_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# each functional output's edge at its pin at SS, from the views' SPEF
PORT_EDGE_CORNER ?= SS
PORT_EDGE_LIMIT_PS ?= 80
export PORT_EDGE_LIMIT_PS

port-edges:
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@CHECK_ODB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(VIEWS_DIR)/tsc_$(PORT_EDGE_CORNER).spef VIEW_CORNER=$(PORT_EDGE_CORNER) \
	  CHECK_REPORT=$(FLOW_BUILD)/reports/port_edges_$(PORT_EDGE_CORNER).txt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/port_edges.tcl \
	  > $(FLOW_BUILD)/logs/port_edges_$(PORT_EDGE_CORNER).log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/reports/port_edges_$(PORT_EDGE_CORNER).txt; exit $$status

# the check must fail on the flow's database, where the hrdata port buffers lie far from the pins
port-edges-fault:
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@if CHECK_ODB=$(ECO_BASE_BUILD)/final.odb CHECK_SPEF=$(ECO_BASE_BUILD)/views/tsc_SS.spef VIEW_CORNER=SS \
	  CHECK_REPORT=$(FLOW_BUILD)/reports/port_edges_fault.txt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/port_edges.tcl \
	  > $(FLOW_BUILD)/logs/port_edges_fault.log 2>&1; then \
	  echo "port-edges-fault: FAIL, the check passed the flow database's hrdata"; exit 1; fi
	@grep -E '^FAIL: hrdata\[0\] edge' $(FLOW_BUILD)/reports/port_edges_fault.txt \
	  || { tail -n 5 $(FLOW_BUILD)/logs/port_edges_fault.log; echo "port-edges-fault: FAIL, no FAIL line for hrdata[0]"; exit 1; }
	@echo "port-edges-fault: PASS, the check fails on the flow's database"
