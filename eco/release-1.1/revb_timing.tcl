# Vector stage and compare slack of release 1.1 (commit 8cb5595), one corner a session: make revb-timing at that commit
set corner $::env(REVB_TIMING_CORNER)
set factor [dict get {slow 1.12 fast 0.88} $corner]
foreach library [set ::env([string toupper $corner]_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(REVB_TIMING_ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted, with the wire capacitance that sign-off gives the corner (x1.12 slow, x0.88
# fast). Before detailed routing the placement estimate stands in.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) revb_timing_[pid].spef]
  write_spef $spef
  exec awk -v factor=$factor {
    /^\*D_NET/ { $3 = sprintf("%.6g", $3 * factor); print; next }
    /^\*CAP/ { capacitance = 1; print; next }
    /^\*(RES|END|CONN)/ { capacitance = 0 }
    capacitance && NF >= 3 { $NF = sprintf("%.6g", $NF * factor) }
    { print }
  } $spef > $spef.scaled
  read_spef $spef.scaled
  file delete $spef $spef.scaled
  set parasitics "extracted, wire capacitance x$factor"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Vector stage
set vector_pins [get_pins {u_search_engine.vector_x*/D u_search_engine.vector_y*/D}]
if {[llength $vector_pins] != 11} {
  utl::error FLW 995 "[llength $vector_pins] vector register inputs found, expected 11."
}
report_checks -path_delay max -to $vector_pins -format full_clock_expanded -fields {slew cap fanout} -digits 3
set worst ""
foreach pin $vector_pins {
  set slack [get_property $pin slack_max]
  puts [format "  %-44s %8.3f ns" [get_full_name $pin] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "revb timing %s: vector stage setup slack %.3f ns, design WNS %.3f ns, %s corner, %s" \
  $::env(REVB_TIMING_LABEL) $worst [sta::worst_slack -max] $corner $parasitics]

# Tie-break compares
# The ECO log names the least significant gate of each compare, the same instance in both revisions.
foreach gate $::env(REVB_COMPARE_GATES) {
  set pin [get_pins -quiet $gate/Y]
  if {[llength $pin] != 1} {
    utl::error FLW 998 "Compare gate $gate not found."
  }
  set figures {}
  foreach min_max {max min} {
    set paths [find_timing_paths -path_delay $min_max -through $pin]
    if {![llength $paths]} {
      utl::error FLW 999 "No $min_max path through $gate/Y."
    }
    lappend figures [get_property [lindex $paths 0] slack]
  }
  report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3
  puts [format "revb timing %s: compare %s setup slack %.3f ns, hold slack %.3f ns, %s corner, %s" \
    $::env(REVB_TIMING_LABEL) $gate {*}$figures $corner $parasitics]
}
