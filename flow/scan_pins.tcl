# Synthesis leaves the scan flops' scan pins open. The scan data pin takes the flop's own D until the chains are
# stitched, so the function is the same in every mode, and the enable is the chip's scan_en. This runs ahead of
# the floorplan's check_setup, which would otherwise count each open scan pin as an unconstrained endpoint.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set connected 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr connected
}
utl::info FLW 900 "Scan flops: $connected connected to scan_en, scan data on D until stitching."
# The netlist as the layout takes it, scan pins connected: sign-off's gate simulation and equivalence read it
# in place of 1_2_yosys.v, whose open scan pins simulate as unknown.
write_verilog $::env(RESULTS_DIR)/1_3_scan_pins.v
