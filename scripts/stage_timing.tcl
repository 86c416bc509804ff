# Worst path of each class at one stage: make stage-timing STAGE=place|cts|grt|route|final
# Environment: TIMING_ODB, TIMING_SDC (in RESULTS_DIR), TIMING_PARASITICS (placement, global_routing or extracted),
# TIMING_REPORT. Run through the flow's own loader, so the corner parasitics are flow/parasitics.tcl's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
set block [ord::get_db_block]
set parasitics $::env(TIMING_PARASITICS)
if {$::env(TIMING_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# Global routes are not kept in the database, so they are made again with the flow's own settings. Extraction
# runs in a session of its own, as sign-off's does: the technology's 20 ohm cuts, the kit's rules, and wire
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
  extracted {
    set spef [file join $::env(OBJECTS_DIR) stage_timing.spef]
    set script [open $spef.tcl w]
    puts $script "read_db [file join $::env(RESULTS_DIR) $::env(TIMING_ODB)]"
    puts $script "foreach via {Via1 Via2 Via3 Via4} { \[\[ord::get_db_tech\] findLayer \$via\] setResistance 20.0 }"
    puts $script "\[\[ord::get_db_tech\] findLayer TopVia1\] setResistance 4.0"
    puts $script "\[\[ord::get_db_tech\] findLayer TopVia2\] setResistance 2.2"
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
  }
  default {
    error "TIMING_PARASITICS must be placement, global_routing or extracted"
  }
}

# Path classes
# Memory read data, memory inputs, core register paths, the register clock's paths, inputs and outputs
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set classes [list \
  "memory read" [list -from $memories] \
  "memory input" [list -to $memory_inputs] \
  "core register" [list -from [get_clocks clk] -to [get_clocks clk]] \
  "register clock" [list -to [get_clocks reg_clk]] \
  "input" [list -from [all_inputs]] \
  "output" [list -to [all_outputs]]]

set out [open $::env(TIMING_REPORT) w]
proc line {text} {
  global out
  puts $text
  puts $out $text
}
line [format "stage %s, parasitics %s" $::env(TIMING_STAGE) $parasitics]
foreach corner {slow fast} {
  line [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
foreach {name selection} $classes {
  # One path comes back for each path group, so the worst of them is taken
  set paths [find_timing_paths -path_delay max -corner slow {*}$selection -group_path_count 1]
  if {![llength $paths]} {
    line [format "class %-15s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  line [format "class %-15s slack %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
close $out
