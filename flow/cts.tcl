set block [ord::get_db_block]

# Memory clock pins onto register leaves
# Each pin joins the nearest leaf of the ungated tree with room under the fanout limit of 8, so the memory is
# clocked with the registers around it. Write ports behind their clock gates stayed on the gates.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  dict set leaves $net [list [$driver getInst] [expr {[llength [$net getITerms]] - 1}]]
}
foreach iterm $::memory_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  dict for {net entry} $leaves {
    lassign $entry buffer loads
    if {$loads >= 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "No register leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
  dict set leaves $best 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]
  utl::info FLW 942 [format "%s/%s on leaf %s, %.0f um from its buffer." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

# Supplies for the tree's buffers
global_connect

# Constraints again, now that the tree exists
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives. The flow
# repairs timing here instead of in the tree step (SKIP_CTS_REPAIR_TIMING), so it repairs against these.
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
estimate_parasitics -placement

# Slew and capacitance
# The write clock gates moved to their memories before the tree, which stretched their enable nets.
repair_design_helper

# Setup repair with the vector stage reserve
# As in the placement repair, the vector registers' clock pins carry 3.1 ns more setup uncertainty for this
# repair only, so that revision B's tie-break keeps its 3 ns.
set vector_clocks [get_pins {u_search_engine.vector_x*/CLK u_search_engine.vector_y*/CLK}]
set_clock_uncertainty -setup [expr {0.25 + 3.1}] $vector_clocks
repair_timing_helper -setup
unset_clock_uncertainty -setup $vector_clocks

# Hold repair at both corners
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Supplies for the buffers that repair added
global_connect

# Figures after the tree
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
