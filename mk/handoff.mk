# Hand-off views of both revisions
# Revision B's results come from its own ECO stage, so each revision's folder can be set on the command line.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HANDOFF_DIR ?= build/handoff
HANDOFF_A_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/ivtc/base
HANDOFF_B_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/ivtc/revb
# A GDS filled after the flow can be handed off instead
HANDOFF_GDS ?= 6_final.gds
HANDOFF_JOBS ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 1
HANDOFF_KEEPOUT = $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/config.mk)
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = ivtc.gds ivtc.lef ivtc.v ivtc_pg.v $(foreach corner,$(HANDOFF_CORNERS),ivtc_$(corner).lib ivtc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ivtc_$(mode).sdc)

.PHONY: handoff handoff-views handoff-fault cell-kinds unit-cells

# Every view is attempted even after a failure, and the check then names what is missing
handoff:
	@mkdir -p $(HANDOFF_DIR); \
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(HANDOFF_JOBS) handoff-views || status=1; \
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/revision_a $(HANDOFF_KEEPOUT) \
	  > $(HANDOFF_DIR)/check_revision_a.txt || status=1; \
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/revision_b $(HANDOFF_KEEPOUT) revb_eco.tcl \
	  > $(HANDOFF_DIR)/check_revision_b.txt || status=1; \
	cat $(HANDOFF_DIR)/check_revision_a.txt $(HANDOFF_DIR)/check_revision_b.txt; \
	test $$status -eq 0

handoff-views: $(addprefix $(HANDOFF_DIR)/revision_a/,$(HANDOFF_VIEWS)) \
  $(addprefix $(HANDOFF_DIR)/revision_b/,$(HANDOFF_VIEWS) revb_eco.tcl)

# Timing views are written without driving cells, since write_timing_model adds their delay to every arc
$(HANDOFF_DIR)/work/constraints/ivtc.sdc: constraints/ivtc.sdc constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' constraints/ivtc.sdc > $@
	cp constraints/func.sdc constraints/shift.sdc $(@D)/
	! grep -q set_driving_cell $@

# Views of one revision: $(1) name, $(2) results folder
define HANDOFF_REVISION
$(HANDOFF_DIR)/$(1)/ivtc.gds: $(2)/$(HANDOFF_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/ivtc.v $(HANDOFF_DIR)/$(1)/ivtc_pg.v $(HANDOFF_DIR)/work/$(1)/ivtc_raw.lef \
  $(HANDOFF_DIR)/work/$(1)/ivtc_nominal.spef &: $(2)/6_final.odb scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_layout.tcl \
	  > $(HANDOFF_DIR)/work/$(1)/layout.log 2>&1 || { rm -f $(HANDOFF_DIR)/$(1)/ivtc.v $(HANDOFF_DIR)/$(1)/ivtc_pg.v \
	  $(HANDOFF_DIR)/work/$(1)/ivtc_raw.lef $(HANDOFF_DIR)/work/$(1)/ivtc_nominal.spef; exit 1; }

$(HANDOFF_DIR)/$(1)/ivtc.lef: $(HANDOFF_DIR)/work/$(1)/ivtc_raw.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $$< $$@ $(HANDOFF_KEEPOUT)

# Parasitics: one extraction, with wire capacitance scaled as sign-off and the routed-database ECO scale it
$(HANDOFF_DIR)/$(1)/ivtc_typ.spef: $(HANDOFF_DIR)/work/$(1)/ivtc_nominal.spef
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/ivtc_slow.spef: $(HANDOFF_DIR)/work/$(1)/ivtc_nominal.spef scripts/scale_spef.awk
	awk -v factor=1.12 -f scripts/scale_spef.awk $$< > $$@.part
	mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/ivtc_fast.spef: $(HANDOFF_DIR)/work/$(1)/ivtc_nominal.spef scripts/scale_spef.awk
	awk -v factor=0.88 -f scripts/scale_spef.awk $$< > $$@.part
	mv $$@.part $$@

# One corner per session
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/ivtc_$(corner).lib): $(HANDOFF_DIR)/$(1)/ivtc_%.lib: \
  $(HANDOFF_DIR)/$(1)/ivtc_%.spef $(2)/6_final.odb $(HANDOFF_DIR)/work/constraints/ivtc.sdc scripts/handoff_timing.tcl
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$$< HANDOFF_CORNER=$$* \
	  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/work/constraints/ivtc.sdc) HANDOFF_LIB=$$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/work/$(1)/timing_$$*.log 2>&1
	mv $$@.part $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/ivtc_$(mode).sdc): $(HANDOFF_DIR)/$(1)/ivtc_%.sdc: \
  $(HANDOFF_DIR)/$(1)/ivtc_slow.spef $(2)/6_final.odb $(wildcard constraints/*.sdc) scripts/handoff_sdc.tcl
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$$< HANDOFF_MODE=$$* HANDOFF_OUT_SDC=$$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/work/$(1)/sdc_$$*.log 2>&1
	mv $$@.part $$@
endef

$(eval $(call HANDOFF_REVISION,revision_a,$(HANDOFF_A_RESULTS)))
$(eval $(call HANDOFF_REVISION,revision_b,$(HANDOFF_B_RESULTS)))

$(HANDOFF_DIR)/revision_b/revb_eco.tcl: flow/revb_eco.tcl
	mkdir -p $(@D)
	cp $< $@

# The check must reject a copy of revision A's views with a pin moved into the keep-out and a Liberty view missing
handoff-fault:
	tests/cases/handoff_keepout_pin.sh $(HANDOFF_DIR)/revision_a $(HANDOFF_DIR)/fault $(HANDOFF_KEEPOUT)

# Size figures
unit-cells:
	mkdir -p $(HANDOFF_DIR)/size
	UNIT_FILES="$(DESIGN_FILES)" UNIT_OUT=$(HANDOFF_DIR)/size/units.json \
	  yosys -q -l $(HANDOFF_DIR)/size/units.log -c scripts/unit_synth.ys.tcl
	python3 scripts/unit_cells.py $(HANDOFF_DIR)/size/units.json

cell-kinds:
	CELL_KINDS_ODB=$(HANDOFF_A_RESULTS)/6_final.odb $(OPENROAD) scripts/cell_kinds.tcl

# The top Makefile's first target stays the default
.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
