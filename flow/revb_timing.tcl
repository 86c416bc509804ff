# Setup slack of the vector stage on one database, slow corner, functional mode: make revb-timing
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REVB_TIMING_ODB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted, with the 12% more wire capacitance that sign-off gives the slow corner. Before
# detailed routing the placement estimate stands in.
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
  exec awk -v factor=1.12 {
    /^\*D_NET/ { $3 = sprintf("%.6g", $3 * factor); print; next }
    /^\*CAP/ { capacitance = 1; print; next }
    /^\*(RES|END|CONN)/ { capacitance = 0 }
    capacitance && NF >= 3 { $NF = sprintf("%.6g", $NF * factor) }
    { print }
  } $spef > $spef.slow
  read_spef $spef.slow
  file delete $spef $spef.slow
  set parasitics "extracted, wire capacitance x1.12"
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
puts [format "revb timing %s: vector stage setup slack %.3f ns, design WNS %.3f ns, slow corner, %s" \
  $::env(REVB_TIMING_LABEL) $worst [sta::worst_slack -max] $parasitics]
