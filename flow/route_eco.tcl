# Timing ECO on the routed database
# Detailed routing detours some long nets far beyond their global routes, so the last repair runs on extracted
# parasitics. Only new and resized cells move, and only the nets that they touch are routed again.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
set_propagated_clock [all_clocks]

# Extraction
# Extraction rewrites the routed wires in a form that the detailed router then rejects (DRT-1010), so it runs
# on the saved database in a session of its own. It follows sign-off's: the kit's rules with the technology
# LEF's cut resistances (20 ohms on Via1 to Via4), and wire capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one.
set spef [file join $::env(OBJECTS_DIR) route_eco.spef]
set script [open $spef.tcl w]
puts $script "read_db [file join $::env(RESULTS_DIR) 5_2_route.odb]"
puts $script {foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $spef.tcl > $spef.log 2>@1
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
  read_spef -corner $corner $spef.$corner
}
file delete $spef $spef.slow $spef.fast

proc routed_figures {label} {
  foreach corner {slow fast} {
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
routed_figures "Routed"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Slew, capacitance and fanout first, then setup with the vector stage reserve and hold at both corners. The
# slack margins are the flow's own (0.05 ns). Slew and capacitance keep 20% in hand, because the antenna
# diodes that the router adds after this repair load some of the long nets again.
source [file join $::env(FLOW_DIR) global_route.tcl]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
set vector_clocks [get_pins {u_search_engine.vector_x*/CLK u_search_engine.vector_y*/CLK}]
set_clock_uncertainty -setup [expr {0.25 + 3.1}] $vector_clocks
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_clock_uncertainty -setup $vector_clocks
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Nets to route again
# Every net on a new, resized or moved cell loses its wires, so the detailed router takes it from new guides.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "[llength $changed] new or resized cells, [dict size $touched] nets routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Decap and filler cells
# Every gap in the rows is filled before the router runs again, because decap cells dropped into a routed
# layout can break Metal1 spacing to the wires. Decap cells go first, because the kit's Activ and Metal1
# density minimums (35%) are out of reach with the narrow filler cells alone.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Antennas
# Diodes placed on the new global routes ahead of this route left two untouched scan pins without an access
# point (DRT-1231, run 017), so they come after it, with the fillers out for each round.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  utl::info FLW 953 "Antenna round [expr {$round + 1}] after detailed routing."
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  utl::warn FLW 952 "Antenna violations remain after the ECO."
}
