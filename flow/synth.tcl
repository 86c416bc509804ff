source $::env(SCRIPTS_DIR)/synth.tcl

# Scan flops
# Every flop but a synchronizer's first stage becomes its scan twin here, so the instances that the SDC names
# exist from the first read onwards. The flow connects the scan pins in the floorplan step.
set exempt [lmap pattern $::env(SCAN_EXEMPT) {string cat "c:" $pattern}]
lappend exempt {*}[lrepeat [expr {[llength $exempt] - 1}] %u]
foreach {plain scan} {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
} {
  chtype -set $scan t:$plain {*}$exempt %d
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
