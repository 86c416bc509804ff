# Design
export DESIGN_NAME = ivtc
export DESIGN_NICKNAME = ivtc
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8
export OR_SEED = 7

# Corner parasitics of every stage's estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# The source list is the one in design.json, so the flow and sign-off read the same files
DESIGN_JSON = $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join("$(PROJECT_DIR)/" + f for f in json.load(open("$(DESIGN_JSON)"))["files"]))'),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ivtc.sdc
export IVTC_SDC = $(SDC_FILE)

# Memories and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SCAN_EXEMPT = *_sync.stage1* u_rst_*.stage1*
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 9259
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# Utilization counts the standard cells (spares included) and the macros over the core less the keep-out's part
# of it, so the core area is (cells + macros) / 0.53 + keep-out. The outline is derived from the routed cell area
# of run 011 (detailed route on the previous outline of 2894.40 x 2067.66 um): 1.240 mm2 of standard cells
# (spares, clock tree, hold buffers and antenna diodes included; fill excluded) and 2.034 mm2 of macros. The
# keep-out takes 289.92 x 288.66 um of the core, 0.084 mm2. That gives 6.262 mm2, and at 1.4:1 a core of
# 2960.64 x 2113.02 um, which is 6168 sites by 559 rows (53.05% with run 011's cells). The die adds 10.08 um
# east and west and 11.34 um north and south: 2980.80 x 2135.70 um, 6,366,094.56 um2.
export DIE_AREA = 0 0 2980.80 2135.70
export CORE_AREA = 10.08 11.34 2970.72 2124.36
export KEEPOUT_SIZE = 300
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 20
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/search_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 0.1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SETUP_SLACK_MARGIN = 0.05
# Sign-off found memory inputs over their slew limit where the flow's estimate had them just under it
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# CTS_ARGS replaces the flow's own arguments, so the two above are repeated. A 200 um segment of clock wire adds
# about 20 ps at the slow corner to a buffer's 90 ps, so the trunk takes half the buffers that 100 um gave. Buffers
# stay off the macros, and gated branches keep the levels of the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 50 -obstruction_aware -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_memories.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Nets that the antenna repair takes over the fanout limit, mended before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# Detailed route and fill
# The ECO before fill (route_eco.tcl) fills the rows with decap and filler cells, widest first, ahead of its own
# detailed route, since decap cells dropped in after routing can break Metal1 spacing to the wires.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill on Metal1 to TopMetal1 for the kit's density rules. TopMetal2 belongs to the chip, so flow/fill.json
# is the platform's fill rule set without it, and on Metal1 to Metal4 its shapes step down from 5 to 1 um at 0.6 um
# spacing: the platform's 5 x 2 um shapes 1.2 um apart left Metal2 at 28.6% against the kit's 35% (run 016). The
# base-layer fill and the rest of the metal fill are added to the GDS by make fill (mk/fill.mk). The Makefile
# passes FILL_CONFIG on the command line, because the platform's config.mk, read after this one, sets it to the
# platform's own rules, which fill TopMetal2 too (runs 019 to 021: 59,114 TopMetal2 shapes).
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_keepout.tcl

# Timing ECO on extracted parasitics, ahead of fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl

# Stage restarts on the project's own scripts
IVTC_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(IVTC_RESULTS)/1_2_yosys.v: $(FLOW_DIR)/synth.tcl
$(IVTC_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/scan_pins.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/bands.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/config.mk
$(IVTC_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/bands.tcl
$(IVTC_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/supply_check.tcl
$(IVTC_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/search_region.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_chains.tcl
$(IVTC_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/place_repair.tcl
$(IVTC_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/macro_diodes.tcl
$(IVTC_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_memories.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/macro_diodes.tcl
$(IVTC_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/router_settings.tcl $(FLOW_DIR)/global_route_post.tcl $(FLOW_DIR)/diode_fanout.tcl $(FLOW_DIR)/macro_diodes.tcl
$(IVTC_RESULTS)/6_1_fill.odb: $(FLOW_DIR)/fill.json $(FLOW_DIR)/fill_keepout.tcl
$(IVTC_RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/router_settings.tcl $(FLOW_DIR)/diode_fanout.tcl $(FLOW_DIR)/macro_diodes.tcl
