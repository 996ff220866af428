# clock trees, Gray pointer buses and cell mix, on a database of the flow

CHECK_ODB ?= $(FLOW_BUILD)/final.odb
CHECKS_BUILD ?= build/checks
CHECK_THREADS := 4
# routed parasitics for the clock and Gray reports, for example from a sign-off run
SPEF_SLOW ?=
SPEF_FAST ?=
export SPEF_SLOW SPEF_FAST

CHECK_OPENROAD = FLOW_THREADS=$(CHECK_THREADS) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# report script $(1) on CHECK_ODB, its table in reports/$(1).txt
define check_report
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/reports/$(1).txt
	@CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(FLOW_BUILD)/reports/$(1).txt $(CHECK_OPENROAD) scripts/$(1).tcl \
	  > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  if [ -f $(FLOW_BUILD)/reports/$(1).txt ]; then cat $(FLOW_BUILD)/reports/$(1).txt; fi; \
	  if [ $$status -ne 0 ]; then echo "$(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; fi; \
	  exit $$status
endef

# The report script $(1) must fail on a copy of CHECK_ODB with fault $(2), with a FAIL line that
# matches $(3).
define check_fault
	@mkdir -p $(CHECKS_BUILD) $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@CHECK_ODB=$(CHECK_ODB) CHECK_FAULT=$(2) CHECK_FAULT_ODB=$(CHECKS_BUILD)/$(2)_fault.odb \
	  $(CHECK_OPENROAD) scripts/break_checks.tcl > $(CHECKS_BUILD)/break_$(2).log 2>&1 \
	  || { tail -n 5 $(CHECKS_BUILD)/break_$(2).log; exit 1; }
	@grep -E "^(weakened|delayed|[0-9]+ of)" $(CHECKS_BUILD)/break_$(2).log
	@rm -f $(FLOW_BUILD)/reports/$(1)_fault.txt
	@if CHECK_ODB=$(CHECKS_BUILD)/$(2)_fault.odb CHECK_REPORT=$(FLOW_BUILD)/reports/$(1)_fault.txt \
	  $(CHECK_OPENROAD) scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1)_fault.log 2>&1; then \
	  cat $(FLOW_BUILD)/reports/$(1)_fault.txt; echo "$(1) passed a copy with the $(2) fault"; exit 1; fi
	@grep -E '$(3)' $(FLOW_BUILD)/reports/$(1)_fault.txt \
	  || { tail -n 5 $(FLOW_BUILD)/logs/$(1)_fault.log; echo "$(1) failed without the expected FAIL line"; exit 1; }
	@echo "$(1) fails on the $(2) fault"
endef

.PHONY: clock-report gray-report cell-report clock-report-fault gray-report-fault cell-report-fault

clock-report:
	$(call check_report,clock_report)

gray-report:
	$(call check_report,gray_report)

cell-report:
	$(call check_report,cell_report)

clock-report-fault:
	$(call check_fault,clock_report,clock,^rx_clk0 +slow .*FAIL)

gray-report-fault:
	$(call check_fault,gray_report,gray,^g_lane\[0\]\.u_lane\.u_sync_wptr +spread .*FAIL)

cell-report-fault:
	$(call check_fault,cell_report,cell,^SLVT share .*FAIL)
