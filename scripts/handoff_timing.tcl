# Liberty view of the routed block at one corner
# Environment: HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_CORNER (slow, typ or fast), HANDOFF_LIB
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)

# One corner per session
# With several corners loaded, write_timing_model gives the fast view the slow corner's clock-to-output.
switch $corner {
  slow { set suffix slow_1p08V_125C; set memory_suffix slow_1p08V_125C }
  typ { set suffix typ_1p20V_25C; set memory_suffix typ_1p20V_25C }
  fast { set suffix fast_1p32V_m40C; set memory_suffix fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints
# HANDOFF_SDC is constraints/ivtc.sdc without set_driving_cell, because write_timing_model adds the driving
# cell's delay to every arc.
set ::env(SIGNOFF_MODE) func
set ::env(IVTC_SDC) $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Clock insertion at the registers
foreach clock {clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals {*}[dict values $corners]
  }
  puts [format "insertion %-8s corner %-5s registers %5d  min %.3f  mean %.3f  max %.3f ns" $clock $corner \
    [dict size $pins] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e9}] \
    [expr {[lindex [dict values $means] 0] * 1e9}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e9}]]
}

# The view carries the tree's insertion, and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ivtc_$corner -cell_name ivtc $::env(HANDOFF_LIB)
