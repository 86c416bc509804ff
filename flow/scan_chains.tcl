set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Clock domain of a clock net, through clock gates and buffers back to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Scan flops by domain
set core_flops {}
set register_flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domains $clock_net]} {
    dict set domains $clock_net [clock_port $clock_net]
  }
  lassign [$inst getLocation] x y
  switch [dict get $domains $clock_net] {
    clk { lappend core_flops [list $inst $x $y] }
    reg_clk { lappend register_flops [list $inst $x $y] }
    default { utl::error FLW 930 "Scan flop [$inst getName] has no clock from clk or reg_clk." }
  }
}

# Order along a serpentine of 40 um strips
# Each chain is then one run of the serpentine, so its wiring stays within a band of the core.
set strip [ord::microns_to_dbu 40]
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set core_order [serpentine $core_flops $strip]
set register_order [serpentine $register_flops $strip]

# Cut the core order into eight chains of equal length
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $total / 8}]
  set last [expr {($chain + 1) * $total / 8 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $register_order

# Stitch
# Each port gets a buffer, as buffer_ports gave the others. The RTL ties scan_out low, so the tie cell goes.
set buffer_master [$db findMaster sg13g2_buf_1]
proc place_near_port {inst bterm core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_near_port $input_buffer $scan_in $core
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm X] connect $previous

  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_q_[$inst getName]]
    }
    set previous [$output getNet]
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
      utl::error FLW 932 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  place_near_port $output_buffer $scan_out $core
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $out_net
  utl::info FLW 931 "Scan chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr chain
}
global_connect
