# Run as: CHECK_ODB=placed.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
proc report {verdict item text} {
  puts [format "%-4s %-24s %s" $verdict $item $text]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures > 0}]
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Inputs
set settings {}
if {![info exists ::env(FLOW_CONFIG)] || ![file readable $::env(FLOW_CONFIG)]} {
  report FAIL inputs "flow settings not readable (FLOW_CONFIG)"
  finish
}
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  report FAIL inputs "placed database not readable (CHECK_ODB)"
  finish
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report FAIL inputs "database does not load: $message"
  finish
}
foreach name {KEEPOUT_SIZE MAX_ROUTING_LAYER MIN_ROUTING_LAYER DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name]} {
    report FAIL inputs "$name missing from the flow settings"
    finish
  }
}
report PASS inputs "[file tail $::env(CHECK_ODB)] and [file tail $::env(FLOW_CONFIG)]"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set expected_die [lmap value [dict get $settings DIE_AREA] {ord::microns_to_dbu $value}]
set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
if {$expected_die eq $actual_die && $aspect > 1.3 && $aspect < 1.5} {
  report PASS outline [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
} else {
  report FAIL outline [format "die %s against DIE_AREA, core aspect %.2f" [lmap v $actual_die {um $v}] $aspect]
}

# Keep-out at the south-east die corner
set keepout [ord::microns_to_dbu [dict get $settings KEEPOUT_SIZE]]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMin] + $keepout}]
set keepout_box [list $keepout_x [$die yMin] [$die xMax] $keepout_y]
set keepout_in_core [expr {max(0, [$core xMax] - max($keepout_x, [$core xMin])) * max(0, min($keepout_y, [$core yMax]) - [$core yMin])}]

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_y
      && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set hard 1
  }
}
report [expr {$hard ? "PASS" : "FAIL"}] keepout_placement "hard placement blockage over [um $keepout] x [um $keepout] um at the south-east die corner"

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend inside [$inst getName]
  }
}
report [expr {[llength $inside] ? "FAIL" : "PASS"}] keepout_cells "[llength $inside] instances in the keep-out [lrange $inside 0 2]"

set open_layers {}
set fill_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set routing 0
  set fill 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] > $keepout_x || [$box yMin] > [$die yMin] || [$box xMax] < [$die xMax] || [$box yMax] < $keepout_y} continue
    if {[$obstruction isFillObstruction]} {
      set fill 1
    } else {
      set routing 1
    }
  }
  if {!$routing} { lappend open_layers [$layer getName] }
  if {!$fill} { lappend fill_layers [$layer getName] }
}
report [expr {[llength $open_layers] ? "FAIL" : "PASS"}] keepout_routing "routing blockage on every routing layer, missing on {$open_layers}"
report [expr {[llength $fill_layers] ? "FAIL" : "PASS"}] keepout_fill_blockage "fill blockage on every routing layer, missing on {$fill_layers}"

set supply_shapes 0
set fill_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire {*}$keepout_box]} { incr supply_shapes }
    }
  }
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMin] < [lindex $keepout_box 2] && [$box xMax] > $keepout_x && [$box yMin] < $keepout_y} { incr fill_shapes }
}
report [expr {$supply_shapes ? "FAIL" : "PASS"}] keepout_grid "$supply_shapes supply shapes in the keep-out"
report [expr {$fill_shapes ? "FAIL" : "PASS"}] keepout_metal_fill "$fill_shapes fill shapes in the keep-out"

# Utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set planned [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
# The outline holds 53% with the routed cell area. The tree, hold buffers and antenna diodes add about 13% to
# the placed cells (runs 008 to 011), so a placed database reads up to five points lower.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set low 52.0
  set stage "routed"
} else {
  set low 48.0
  set stage "placed"
}
report [expr {$planned >= $low && $planned <= 54.0 ? "PASS" : "FAIL"}] utilization [format \
  "%.1f%% of the core less the keep-out (%s, %.0f%% to 54%%), %.1f%% of the whole core as sign-off counts; cells %.0f um2, macros %.0f um2" \
  $planned $stage $low $whole [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}]]

# Macros
# Plan places: column and row in core coordinates, and the orientation that turns the pins to the logic
set plan {
  ref0  {0      1890.00 R0}  ref1  {918.72 1890.00 R0}  rec0  {2175.84 1772.82 R0}
  ref2  {0      1232.28 MX}  ref3  {918.72 1232.28 MX}  rec1  {2175.84 1273.86 MX}
  cur0  {0       929.88 R0}  cur1  {918.72  929.88 R0}  prev3 {2175.84  929.88 R0}
  prev0 {0       438.48 MX}  prev1 {918.72  438.48 MX}  prev2 {2175.84  438.48 MX}
}
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set problems {}
  if {![regexp {^u_(ref|prev|cur)_band\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank] &&
      ![regexp {^u_(rec)ord_store\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank]} {
    report FAIL macro "$name is not in the plan"
    continue
  }
  set label $band$bank
  if {![dict exists $plan $label]} {
    report FAIL macro_$label "$name is not in the plan"
    continue
  }
  lappend found $label
  lassign [dict get $plan $label] x y orientation
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], plan $orientation"
  }
  set dx [expr {abs([um [expr {[$box xMin] - [$core xMin]}]] - $x)}]
  set dy [expr {abs([um [expr {[$box yMin] - [$core yMin]}]] - $y)}]
  if {$dx > 5 || $dy > 5} {
    lappend problems [format "%.1f, %.1f um from its place" $dx $dy]
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "off the site and row grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[overlaps $box {*}$keepout_box]} {
    lappend problems "inside the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  set where [format "%s at %.2f %.2f" [$inst getOrient] [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]]]
  if {[llength $problems]} {
    report FAIL macro_$label "$where: [join $problems {, }]"
  } else {
    report PASS macro_$label "$where, pins [expr {$orientation eq "R0" ? "south" : "north"}]"
  }
}
foreach label [dict keys $plan] {
  if {$label ni $found} {
    report FAIL macro_$label "no instance found"
  }
}

# Pins by side
# East pins sit north of the keep-out and south pins west of it.
set sides {
  current_field west {cur_*}
  dma_streams north {prev_* ref_*}
  record_links east {rec_* dec_*}
  register_port south {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
  clocks_resets south {clk reg_clk rst_n reg_rst_n}
  test_ports south {scan_en test_mode scan_in* scan_out*}
}
set claimed {}
foreach {item side patterns} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    lappend claimed $name
    incr count
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set at {}
    if {[$box xMin] <= [$die xMin]} { lappend at west }
    if {[$box xMax] >= [$die xMax]} { lappend at east }
    if {[$box yMin] <= [$die yMin]} { lappend at south }
    if {[$box yMax] >= [$die yMax]} { lappend at north }
    if {$at ne $side} {
      lappend wrong "$name on {$at}"
    } elseif {$side eq "east" && [$box yMin] < $keepout_y} {
      lappend wrong "$name beside the keep-out"
    } elseif {$side eq "south" && [$box xMax] > $keepout_x} {
      lappend wrong "$name under the keep-out"
    } elseif {$layer ni {Metal2 Metal3}} {
      lappend wrong "$name on $layer"
    }
  }
  if {$count == 0} {
    report FAIL pins_$item "no ports match {$patterns}"
  } elseif {[llength $wrong]} {
    report FAIL pins_$item "[llength $wrong] of $count misplaced: [lrange $wrong 0 3]"
  } else {
    report PASS pins_$item "$count pins on the $side edge"
  }
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $claimed} {
    lappend strays [$bterm getName]
  }
}
report [expr {[llength $strays] ? "FAIL" : "PASS"}] pins_other "[llength $strays] ports outside the side plan [lrange $strays 0 3]"

# Routing layers and grid
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
report [expr {$max_layer eq "Metal5" && $min_layer in {Metal1 Metal2} ? "PASS" : "FAIL"}] signal_layers "signals on $min_layer to $max_layer"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict incr grid_layers [[$wire getTechLayer] getName] }
    }
  }
}
set layers [lsort [dict keys $grid_layers]]
report [expr {$layers eq {Metal1 Metal5 TopMetal1} ? "PASS" : "FAIL"}] grid_layers "supply shapes on {$layers}, planned Metal1 Metal5 TopMetal1"
set chip_layer [[ord::get_db_tech] findLayer TopMetal2]
set chip_fill 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $chip_layer} { incr chip_fill }
}
report [expr {$chip_fill || [dict exists $grid_layers TopMetal2] ? "FAIL" : "PASS"}] chip_layer \
  "$chip_fill fill shapes and [expr {[dict exists $grid_layers TopMetal2] ? [dict get $grid_layers TopMetal2] : 0}] supply shapes on TopMetal2"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict incr supply_pins "[$bterm getName]:[[$box getTechLayer] getName]" }
  }
}
set pin_layers [lsort -unique [lmap key [dict keys $supply_pins] {lindex [split $key :] 1}]]
report [expr {$pin_layers eq "TopMetal1" && [dict size $supply_pins] == 2 ? "PASS" : "FAIL"}] supply_pins "block supply pins [dict keys $supply_pins]"

# Supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report [expr {[llength $unconnected] ? "FAIL" : "PASS"}] supply_connections "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 2]"

# Scan flops
# Synchronizers' first stages stay out of the chains, and every other flop is a scan flop.
if {![dict exists $settings SCAN_EXEMPT]} {
  report FAIL scan_flops "SCAN_EXEMPT missing from the flow settings"
}
set exempt_patterns [dict get $settings SCAN_EXEMPT]
set flops 0
set exempt 0
set plain {}
set scanned_first {}
set open_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master]} continue
  incr flops
  set name [$inst getName]
  set first_stage 0
  foreach pattern $exempt_patterns {
    if {[string match $pattern $name]} { set first_stage 1 }
  }
  if {$first_stage} {
    incr exempt
    if {[string match sg13g2_sdf* $master]} { lappend scanned_first $name }
  } elseif {![string match sg13g2_sdf* $master]} {
    lappend plain $name
  } elseif {[[$inst findITerm SCE] getNet] eq "NULL"} {
    incr open_enables
  }
}
if {$flops == 0 || $exempt == 0} {
  report FAIL scan_flops "$flops flops, $exempt synchronizer first stages found"
} elseif {[llength $plain] || [llength $scanned_first] || $open_enables} {
  report FAIL scan_flops "$flops flops: [llength $plain] without scan [lrange $plain 0 2], [llength $scanned_first] first stages with scan, $open_enables scan enables open"
} else {
  report PASS scan_flops "[expr {$flops - $exempt}] scan flops with their enable connected, $exempt synchronizer first stages exempt"
}

# Scan chains
# A chain is followed from scan_in[k] through buffers and delay cells to the next scan data pin, and so on
# until it reaches scan_out[k].
set cell_kinds {}
proc cell_kind {master} {
  if {[dict exists $::cell_kinds [$master getName]]} {
    return [dict get $::cell_kinds [$master getName]]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    set kind scan
  } elseif {$inputs == 1 && $outputs == 1 && ![regexp {df|^sg13g2_dl[lh]|lgcp} $name]} {
    set kind [expr {[string match *inv* $name] ? "inverter" : "buffer"}]
  } else {
    set kind other
  }
  dict set ::cell_kinds $name $kind
  return $kind
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_kind [$inst getMaster]] {
        scan {
          if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $inst }
        }
        buffer - inverter {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  return $found
}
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

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_total }
}
set chain_problems {}
set lengths {}
set seen {}
set clock_problems {}
set clock_nets {}
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] missing"
    continue
  }
  set expected_clock [expr {$chain < 8 ? "clk" : "reg_clk"}]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ending ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set ending "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] with [llength $next] successors"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        set ending "chain $chain ends on $next"
      }
      break
    }
    if {[dict exists $seen $next]} {
      set ending "chain $chain meets [$next getName] again"
      break
    }
    dict set seen $next $chain
    incr length
    set last $next
    set clock_net [[$next findITerm CLK] getNet]
    if {![dict exists $clock_nets $clock_net]} {
      dict set clock_nets $clock_net [clock_port $clock_net]
    }
    if {[dict get $clock_nets $clock_net] ne $expected_clock} {
      lappend clock_problems "[$next getName] in chain $chain on [dict get $clock_nets $clock_net]"
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ending "chain $chain breaks at the open output of [$next getName]"
      break
    }
  }
  if {$ending ne ""} {
    lappend chain_problems $ending
    continue
  }
  foreach pattern $exempt_patterns {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  dict set lengths $chain $length
}
set missing [expr {$scan_total - [dict size $seen]}]
if {$missing} {
  lappend chain_problems "$missing of $scan_total scan flops in no chain"
}
if {[llength $chain_problems]} {
  report FAIL scan_chains "[llength $chain_problems] problems: [lrange $chain_problems 0 2]"
} else {
  report PASS scan_chains "9 chains from scan_in\[k\] to scan_out\[k\] through all $scan_total scan flops, each once"
}
report [expr {[llength $clock_problems] ? "FAIL" : "PASS"}] scan_chain_clocks \
  "[llength $clock_problems] flops off their chain's clock (0 to 7 clk, 8 reg_clk) [lrange $clock_problems 0 2]"
set core_lengths [lmap chain {0 1 2 3 4 5 6 7} {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : [continue]}}]
if {[llength $core_lengths] == 0} {
  report FAIL scan_chain_lengths "no complete core chain"
} else {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  report [expr {$spread <= 10.0 ? "PASS" : "FAIL"}] scan_chain_lengths [format \
    "core chains %d to %d flops (spread %.1f%%, 10%% allowed), register chain %s" $shortest $longest $spread \
    [expr {[dict exists $lengths 8] ? [dict get $lengths 8] : "incomplete"}]]
}

# Spares
set groups {}
set spares 0
set ties 0
set gates_free {}
set flops_held {}
set logic {}
set instances 0
# Decap, filler and antenna cells are physical only, so they count neither as instances nor as logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|decap|antenna} [$master getName]]} continue
  incr instances
  set name [$inst getName]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {^spare_(group\d+|tiebreak)_tie} $name]} {
    incr ties
  } elseif {[regexp {^spare_(group\d+|tiebreak)_} $name -> group]} {
    incr spares
    dict lappend groups $group $centre
    set is_flop [string match *df* [$master getName]]
    if {$is_flop && [$inst isDoNotTouch]} { lappend flops_held $name }
    if {!$is_flop && ![$inst isDoNotTouch]} { lappend gates_free $name }
  } else {
    lappend logic [list {*}$centre $name]
  }
}
if {$spares == 0} {
  report FAIL spare_share "no spare cells found"
} else {
  set share [expr {100.0 * $spares / $instances}]
  report [expr {$share >= 2.0 && $share <= 3.0 ? "PASS" : "FAIL"}] spare_share [format \
    "%d spare cells in %d groups, %.2f%% of %d instances (2 to 3%%), and %d ties for their inputs" $spares [dict size $groups] $share $instances $ties]
  set centres {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set worst 0
  set worst_name ""
  set far 0
  foreach cell $logic {
    lassign $cell x y name
    set nearest 1e12
    foreach centre $centres {
      lassign $centre gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
    if {[um [expr {round($nearest)}]] > 150} { incr far }
  }
  report [expr {$far ? "FAIL" : "PASS"}] spare_distance [format \
    "farthest logic cell %.1f um from a group (150 um, %s), %d beyond" [um [expr {round($worst)}]] $worst_name $far]
  report [expr {[llength $gates_free] || [llength $flops_held] ? "FAIL" : "PASS"}] spare_dont_touch \
    "[llength $gates_free] spare gates without dont_touch, [llength $flops_held] spare flops with it"
}

finish
