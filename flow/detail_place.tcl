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

# Supplies for the buffers that repair added since the grid was built
global_connect
