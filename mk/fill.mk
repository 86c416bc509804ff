# Fill for the kit's density rules
# The kit's fill generators run in place on work copies of the final GDS, once for the base layers (Activ and
# GatPoly) and once for Metal1 to TopMetal1. Revision B keeps revision A's base-layer fill and fills its metals
# again after the metal-only ECO:
#   make fill-metal FILL_RESULTS=build/flow/results/ihp-sg13g2/ivtc/revb \
#     FILL_BASE_FROM=build/flow/results/ihp-sg13g2/ivtc/base/6_filled.gds
FILL_RESULTS ?= $(RESULTS)
FILL_IN ?= $(FILL_RESULTS)/6_final.gds
FILL_ODB ?= $(FILL_RESULTS)/6_final.odb
FILL_OUT ?= $(FILL_RESULTS)/6_filled.gds
FILL_BASE_FROM ?=
FILL_WORK ?= build/fill/$(notdir $(FILL_RESULTS))
FILL_TOP ?= ivtc
FILL_TILES ?= 3x2
FILL_THREADS ?= 3
FILL_KIT_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FILL_SWITCHES_base = -rd no_metal -rd no_topmetal
FILL_SWITCHES_metal = -rd no_activ
FILL_BASE = $(or $(FILL_BASE_FROM),$(FILL_WORK)/fill_base.gds)

.PHONY: fill fill-metal

fill: $(FILL_OUT)

fill-metal:
	@test -n "$(FILL_BASE_FROM)" || { echo "fill-metal: FILL_BASE_FROM must name the GDS whose base-layer fill is kept"; exit 1; }
	$(MAKE) --no-print-directory fill

$(FILL_WORK)/zones.txt: $(FILL_ODB) flow/fill_zones.tcl
	mkdir -p $(FILL_WORK)
	FILL_ODB=$(FILL_ODB) FILL_ZONES=$@ $(OPENROAD) flow/fill_zones.tcl

# The kit's script reads the PDK variable to find its fill macros. The metal fill runs on tiles in parallel, and
# only the fill cells are kept from the script's output, which holds the whole work copy again.
$(FILL_WORK)/fill_%.gds: $(FILL_IN) $(FILL_WORK)/zones.txt scripts/fill_gds.py
	rm -rf $(FILL_WORK)/$* $(FILL_WORK)/$*_filled
	mkdir -p $(FILL_WORK)/$* $(FILL_WORK)/$*_filled
	$(PYTHON_EXE) scripts/fill_gds.py prepare --gds $(FILL_IN) --zones $(FILL_WORK)/zones.txt --part $* \
	  --tiles $(FILL_TILES) --out $(FILL_WORK)/$*/tile
	ls $(FILL_WORK)/$*/tile_*.gds | xargs -P $(FILL_THREADS) -I {} sh -c 'PDK=ihp-sg13g2 klayout -zz -r $(FILL_KIT_SCRIPT) \
	  -rd output_file=$(FILL_WORK)/$*_filled/$$(basename {}) $(FILL_SWITCHES_$*) {} > {}.log 2>&1 || { tail -n 20 {}.log; exit 1; }'
	$(PYTHON_EXE) scripts/fill_gds.py extract --top $(FILL_TOP) --part $* --out $@ \
	  $$(for tile in $(FILL_WORK)/$*_filled/tile_*.gds; do echo --gds $$tile; done)
	rm -rf $(FILL_WORK)/$*/tile_*.gds $(FILL_WORK)/$*_filled

$(FILL_OUT): $(FILL_IN) $(FILL_BASE) $(FILL_WORK)/fill_metal.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py merge --gds $(FILL_IN) --base $(FILL_BASE) --metal $(FILL_WORK)/fill_metal.gds --out $@
