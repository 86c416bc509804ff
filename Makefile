FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -no_splash -exit
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/ivtc/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/ivtc/base
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/ivtc/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME)

.PHONY: synth floorplan place global-place timing-place check-flow check-floorplan check-floorplan-fault clean-flow

# Flow stages
# ORFS keeps a database after every step and restarts from the first one whose inputs changed.
synth:
	$(ORFS) synth
	@awk '$$NF ~ /^sg13g2_/ && $$NF !~ /^sg13g2_(buf|tie)/ {cells += $$1} END {print "logic cells after synthesis, buffers and ties aside:", cells}' $(REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

# Slack after placement, slow and fast corners
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Checks on the placed design
check-flow: global-place
	scripts/check_flow_logs.sh $(LOGS)
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a macro turned R180 and a current-field pin moved north
check-floorplan-fault:
	CHECK_ODB=$(RESULTS)/3_place.odb FAULTY_ODB=$(WORK_HOME)/faulty_place.odb $(OPENROAD) tests/cases/floorplan_faults.tcl
	CHECK_ODB=$(WORK_HOME)/faulty_place.odb FLOW_CONFIG=$(FLOW_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(WORK_HOME)/faulty_check.txt; test $$? -eq 1
	grep -E '^FAIL (macro_ref2|pins_current_field) ' $(WORK_HOME)/faulty_check.txt
	test `grep -cE '^FAIL (macro_ref2|pins_current_field) ' $(WORK_HOME)/faulty_check.txt` -eq 2

clean-flow:
	rm -rf $(WORK_HOME)
