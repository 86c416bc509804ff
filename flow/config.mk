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
# of it, so the core area is (cells + macros) / 0.53 + keep-out. The placed, repaired design holds 1.093 mm2 of
# cells (1.081 mm2 measured with 124 spare groups, plus 49 groups of 238 um2 to reach a 2.5% spare share) and
# 2.034 mm2 of macros. The keep-out takes 289.92 x 288.66 um of the core, 0.084 mm2. That gives 5.984 mm2, and at
# 1.4:1 a core of 2894.40 x 2067.66 um, which is 6030 sites by 547 rows. The placed design then read 53.1% with
# 1.097 mm2 of cells. It stays within a point of 53% while the cell area stays within about 5% of that.
export DIE_AREA = 0 0 2914.56 2090.34
export CORE_AREA = 10.08 11.34 2904.48 2079.00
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 0.1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_memories.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route and fill
# Fill follows detailed routing, and decap cells dropped in then can break spacing to the wires, so fill takes
# filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Stage restarts on the project's own scripts
IVTC_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(IVTC_RESULTS)/1_2_yosys.v: $(FLOW_DIR)/synth.tcl
$(IVTC_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/scan_pins.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/bands.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/config.mk
$(IVTC_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/bands.tcl
$(IVTC_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/supply_check.tcl
$(IVTC_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_chains.tcl
$(IVTC_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/place_repair.tcl
$(IVTC_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/detail_place.tcl
$(IVTC_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts_memories.tcl $(FLOW_DIR)/cts.tcl
$(IVTC_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/global_route.tcl
