# Constraints of one mode as a single file, with every variable and port budget resolved
# Environment: HANDOFF_ODB, HANDOFF_SPEF (slow corner), HANDOFF_MODE (func or shift), HANDOFF_OUT_SDC
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets take their reference register from the tree's mean arrival, so the tree and its
# parasitics are loaded first.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ivtc.sdc]
set_propagated_clock [all_clocks]
foreach clock {clk reg_clk} {
  puts [format "mean register clock arrival %-8s %.3f ns, slow corner" $clock [mean_clock_arrival $clock]]
}
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
