# Search region off
# Global placement has gathered the columns and the argmin in their region. The detailed placer's improvement
# passes move a few of them across its edge and then fail their own check (DPL-0008), so the region goes now and
# the cells move only locally from here on.
set block [ord::get_db_block]
set group [$block findGroup search_group]
if {$group ne "NULL"} {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Antenna diodes at the memories' pins, legalized by this stage's detailed placement ahead of the clock tree
# (flow/macro_diodes.tcl)
source [file join $::env(FLOW_DIR) macro_diodes.tcl]
macro_diodes::add dpl

# Supplies for the buffers that repair added since the grid was built, and for the diodes
global_connect
