# Run through the flow's own loader: make timing-cts or make timing-route
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Global routes again
# The database keeps no global routes, and the router estimates no parasitics from a guide file (GRT-0008), so
# the routes are made again with the flow's own settings.
if {$::env(TIMING_PARASITICS) eq "global_routing"} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -$::env(TIMING_PARASITICS)

# Slack by corner
foreach corner {slow fast} {
  puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# Clock latency by branch, rising edge, slow corner
# A branch is the tree below the port or below a clock gate.
proc arrival {pin} {
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e9}]
}
proc branch {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master]} continue
  set iterm [$inst findITerm CLK]
  dict lappend arrivals [branch $iterm] [arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
}
dict for {name values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "branch %-40s %5d registers, latency %.3f to %.3f ns, mean %.3f ns" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
foreach pin [get_pins -hierarchical *u_macro/*_CLK] {
  if {[string match *BIST* [get_full_name $pin]]} continue
  puts [format "memory %-50s latency %.3f ns" [get_full_name $pin] [arrival $pin]]
}
foreach pin [get_pins -hierarchical *u_cell/CLK] {
  puts [format "gate %-52s latency %.3f ns" [get_full_name $pin] [arrival $pin]]
}

# Vector stage of the search engine, which keeps a reserve for revision B's tie-break
set vector_pins [get_pins {u_search_engine.vector_x*/D u_search_engine.vector_y*/D}]
set vector_path [find_timing_paths -path_delay max -corner slow -to $vector_pins]
puts [format "vector stage: setup slack %.3f ns at the slow corner" [get_property $vector_path slack]]

# Slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
