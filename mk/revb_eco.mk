# Revision B: metal-only ECO on revision A's routed database, and its checks against revision A
REVB_DEFAULT_GOAL := $(.DEFAULT_GOAL)
# REVB_BASE is revision A's results folder. REVB_WORK_HOME takes the flow variant revb elsewhere, for a trial.
REVB_BASE ?= $(RESULTS)
REVB_WORK_HOME ?= $(WORK_HOME)
REVB_THREADS ?= 6
REVB_BASE_DIR = $(abspath $(REVB_BASE))
REVB_RESULTS = $(abspath $(REVB_WORK_HOME))/results/ihp-sg13g2/ivtc/revb
REVB_REPORTS = $(abspath $(REVB_WORK_HOME))/reports/ihp-sg13g2/ivtc/revb
REVB_CHECKS = $(abspath $(REVB_WORK_HOME))/revb-checks
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) FILL_CONFIG=$(FILL_RULES) \
  WORK_HOME=$(abspath $(REVB_WORK_HOME)) FLOW_VARIANT=revb NUM_CORES=$(REVB_THREADS)

# The main flow's own fill stage, run on the rewired database. Another fill step can be given here.
REVB_FILL ?= do-6_1_fill do-6_1_fill.sdc

# Layout that the XOR compares in both results folders, for a GDS that is filled after the flow
REVB_GDS ?= 6_final.gds

.PHONY: revb-eco revb-synth revb-timing revb-xor revb-xor-fault revb-instances revb-instances-fault

# The ECO script writes 5_route.odb of the variant, and the flow's fill, report and GDS steps follow. Over the
# gate limit the script fails after writing its database, and the stage finishes and then fails.
revb-eco:
	mkdir -p $(REVB_RESULTS)
	rm -f $(REVB_RESULTS)/5_route.odb $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/6_final.*
	cp $(REVB_BASE_DIR)/6_final.sdc $(REVB_RESULTS)/5_route.sdc
	status=0; \
	REVB_BASE_ODB=$(REVB_BASE_DIR)/6_final.odb $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revb_eco.tcl \
	  RUN_LOG_NAME_STEM=5_revb_eco || status=1; \
	test -f $(REVB_RESULTS)/5_route.odb || exit 1; \
	$(REVB_ORFS) $(REVB_FILL) || exit 1; \
	$(REVB_ORFS) do-6_final.sdc do-6_report do-gds || exit 1; \
	exit $$status

# Synthesis of the patched RTL, which equivalence holds revision B's layout to. The floorplan step writes it with
# the scan pins connected (flow/scan_pins.tcl), as for revision A.
REVB_SYNTH_FILES = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + name for name in json.load(open("design_revb.json"))["files"]))')

revb-synth: revb
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) FILL_CONFIG=$(FILL_RULES) \
	  WORK_HOME=$(abspath $(REVB_WORK_HOME)) FLOW_VARIANT=revb_synth NUM_CORES=$(REVB_THREADS) \
	  VERILOG_FILES="$(REVB_SYNTH_FILES)" floorplan

# Vector stage and compare slack before and after, each corner in a session of its own. The compares are
# timed at the inputs of their chains that the ECO log names, the same pins in both revisions.
REVB_ECO_LOG = $(abspath $(REVB_WORK_HOME))/logs/ihp-sg13g2/ivtc/revb/5_revb_eco.log
revb-timing:
	gates=$$(sed -n 's/.*Tie-break chain inputs: \(\S*\) and \(\S*\)\.$$/\1 \2/p' $(REVB_ECO_LOG)); \
	test -n "$$gates" || { echo "revb-timing: no compare chain inputs in $(REVB_ECO_LOG)"; exit 1; }; \
	for corner in slow fast; do \
	  REVB_TIMING_ODB=$(REVB_BASE_DIR)/6_final.odb REVB_TIMING_LABEL=revision_a REVB_TIMING_CORNER=$$corner \
	    REVB_COMPARE_GATES="$$gates" $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revb_timing.tcl \
	    RUN_LOG_NAME_STEM=revb_timing_a_$$corner || exit 1; \
	  REVB_TIMING_ODB=$(REVB_RESULTS)/6_final.odb REVB_TIMING_LABEL=revision_b REVB_TIMING_CORNER=$$corner \
	    REVB_COMPARE_GATES="$$gates" $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/revb_timing.tcl \
	    RUN_LOG_NAME_STEM=revb_timing_b_$$corner || exit 1; \
	done

# Layer XOR against revision A: every layer below Metal1 must be identical
revb-xor:
	mkdir -p $(REVB_REPORTS)
	$(PYTHON_EXE) scripts/gds_xor.py $(REVB_BASE_DIR)/$(REVB_GDS) $(REVB_RESULTS)/$(REVB_GDS) \
	  --threads $(REVB_THREADS) --report $(REVB_REPORTS)/gds_xor.txt

# The XOR must fail on a copy of revision B with one Activ shape widened
revb-xor-fault:
	mkdir -p $(REVB_CHECKS)
	$(PYTHON_EXE) tests/cases/gds_activ_fault.py $(REVB_RESULTS)/$(REVB_GDS) $(REVB_CHECKS)/activ_fault.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(REVB_BASE_DIR)/$(REVB_GDS) $(REVB_CHECKS)/activ_fault.gds \
	  --threads $(REVB_THREADS) > $(REVB_CHECKS)/activ_fault_xor.txt; test $$? -eq 1
	grep -E '^Activ\.drawing +1/0 +base .* FAIL$$' $(REVB_CHECKS)/activ_fault_xor.txt
	grep -q '^gds_xor: FAIL, 1 of ' $(REVB_CHECKS)/activ_fault_xor.txt

# Instance list against revision A: name, master, location, orientation and status
revb-instances:
	mkdir -p $(REVB_REPORTS)
	INSTANCES_BASE=$(REVB_BASE_DIR)/6_final.odb INSTANCES_ECO=$(REVB_RESULTS)/6_final.odb \
	  INSTANCES_REPORT=$(REVB_REPORTS)/instances.txt $(OPENROAD) scripts/compare_instances.tcl

# The comparison must fail on a copy of revision B with one spare moved
revb-instances-fault:
	mkdir -p $(REVB_CHECKS)
	CHECK_ODB=$(REVB_RESULTS)/6_final.odb FAULTY_ODB=$(REVB_CHECKS)/moved_spare.odb $(OPENROAD) tests/cases/moved_spare.tcl
	INSTANCES_BASE=$(REVB_BASE_DIR)/6_final.odb INSTANCES_ECO=$(REVB_CHECKS)/moved_spare.odb \
	  $(OPENROAD) scripts/compare_instances.tcl > $(REVB_CHECKS)/moved_spare.txt; test $$? -eq 1
	grep -E '^changed  spare_tiebreak_\S+: x [0-9]+ -> [0-9]+$$' $(REVB_CHECKS)/moved_spare.txt
	grep -q '^compare_instances: FAIL, 0 removed, 0 added, 1 changed' $(REVB_CHECKS)/moved_spare.txt

# The top Makefile's default target stays the default
ifeq ($(REVB_DEFAULT_GOAL),)
.DEFAULT_GOAL :=
endif
