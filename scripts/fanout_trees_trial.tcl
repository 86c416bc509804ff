# Trial of flow/fanout_trees.tcl at placement (run 026), through the flow's loader in a clone whose results hold
# 3_3_place_gp.odb: make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow run
#   RUN_SCRIPT=$PWD/scripts/fanout_trees_trial.tcl TRIAL_ODB=<output database>
# The resize step's repair_design, the trees, then the project's own placement repair, as in 3_4_place_resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set start [clock seconds]
source [file join $::env(FLOW_DIR) fanout_trees.tcl]
fanout_trees::rebuild_all
puts "Buffer trees took [expr {[clock seconds] - $start}] s"
source $::env(POST_RESIZE_TCL)
puts "After the placement repair: setup WNS [sta::worst_slack -max], TNS [sta::total_negative_slack -max]"
report_checks -path_delay max -group_path_count 10 -format end
write_db $::env(TRIAL_ODB)
