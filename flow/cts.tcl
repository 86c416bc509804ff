set block [ord::get_db_block]

# Registers off the trunk
# The tree builder leaves a few registers on nets that also drive the next level's buffers, and such a net can
# run a millimetre to those buffers (run 021: 328 ps of clock slew at typical on a record store register
# against 150 ps). Each such register moves to the nearest leaf of its own tree, a net that drives no clock
# buffer, with room under the fanout limit of 8.
proc clock_buffer {iterm} {
  return [string match clkbuf* [[$iterm getInst] getName]]
}
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![clock_buffer $driver]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}
set tree_leaves [dict create]
set trunk_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[clock_buffer $iterm]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "NULL" || ![clock_buffer $driver]} continue
  if {$buffers} {
    lappend trunk_registers {*}$registers
  } elseif {[llength $registers]} {
    lassign [[$driver getInst] getLocation] x y
    dict lappend tree_leaves [[tree_root $net] getName] [list $net $x $y]
  }
}
set moved 0
foreach iterm $trunk_registers {
  set root [[tree_root [$iterm getNet]] getName]
  if {![dict exists $tree_leaves $root]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance 1e12
  foreach leaf [dict get $tree_leaves $root] {
    lassign $leaf net bx by
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} continue
  $iterm disconnect
  $iterm connect $best
  incr moved
}
utl::info FLW 945 "[llength $trunk_registers] registers on trunk nets of the clock trees, $moved moved to leaves."

# Memory clock pins onto register leaves
# Each pin joins the nearest leaf of the ungated tree with room under the fanout limit of 8 for the pin and the
# antenna diode that the pin gets beside it (a diode's pin is one load), so the memory is clocked with the
# registers around it. Write ports behind their clock gates stayed on the gates.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  dict set leaves $net [list [$driver getInst] [expr {[llength [$net getITerms]] - 1}]]
}
foreach iterm $::memory_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  dict for {net entry} $leaves {
    lassign $entry buffer loads
    if {$loads + 2 > 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "No register leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
  dict set leaves $best 1 [expr {[lindex [dict get $leaves $best] 1] + 2}]
  utl::info FLW 942 [format "%s/%s on leaf %s, %.0f um from its buffer." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

# Supplies for the tree's buffers
global_connect

# Constraints again, now that the tree exists
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives. The flow
# repairs timing here instead of in the tree step (SKIP_CTS_REPAIR_TIMING), so it repairs against these.
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
estimate_parasitics -placement

# Memory clock balance
# A memory's clock must arrive within 0.25 ns of the registers within 150 um of its pin. A write port's clock
# comes through its clock gate, which adds about 0.3 ns to the leaf that feeds it, and a read port's pin can
# hang at the end of a long leaf wire. Where a pin (or its gate) arrives more than 0.1 ns late, it moves to the
# net that drives its leaf buffer, one buffer earlier, as long as that net stays within the fanout limit of 8
# with the diode that a memory pin gets after this step.
proc clock_arrival {pin_name} {
  set latest ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set value [[$paths next] arrival]
    if {$latest eq "" || $value > $latest} { set latest $value }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e9}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set register_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  lassign [[$inst findITerm CLK] getAvgXY] ok x y
  lappend register_clocks [list "[$inst getName]/CLK" $x $y]
}

# Arrivals are read only once the timer is up to date
sta::worst_slack -max
set radius [ord::microns_to_dbu 150]
set register_arrivals [dict create]
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach mterm {A_CLK B_CLK} {
    set pin [$memory findITerm $mterm]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set pin_name "[$memory getName]/$mterm"
    lassign [$pin getAvgXY] ok x y
    set near {}
    foreach register $register_clocks {
      lassign $register name rx ry
      if {hypot($rx - $x, $ry - $y) > $radius} continue
      if {![dict exists $register_arrivals $name]} {
        dict set register_arrivals $name [clock_arrival $name]
      }
      set value [dict get $register_arrivals $name]
      if {$value ne ""} {
        lappend near $value
      }
    }
    if {![llength $near]} continue
    set target [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]

    # The pin itself, or the gate in front of it
    set mover $pin
    set driver [net_driver [$pin getNet]]
    if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      set mover [[$driver getInst] findITerm CLK]
    }
    for {set level 0} {$level < 3} {incr level} {
      set offset [expr {[clock_arrival $pin_name] - $target}]
      if {$offset <= 0.1} break
      set leaf [net_driver [$mover getNet]]
      if {$leaf eq "NULL" || ![string match sg13g2_buf* [[[$leaf getInst] getMaster] getName]]} break
      set parent [[[$leaf getInst] findITerm A] getNet]
      set room [expr {$mover eq $pin ? 2 : 1}]
      if {$parent eq "NULL" || [load_count $parent] + $room > 8} break
      $mover disconnect
      $mover connect $parent
      estimate_parasitics -placement
      sta::worst_slack -max
    }
    utl::info FLW 944 [format "%s at %+.3f ns from the mean of %d registers nearby." $pin_name \
      [expr {[clock_arrival $pin_name] - $target}] [llength $near]]
  }
}

# Slew and capacitance
# The write clock gates moved to their memories before the tree, which stretched their enable nets.
repair_design_helper

# Setup repair with the vector stage reserve
# As in the placement repair, the vector registers' clock pins carry 3.1 ns more setup uncertainty for this
# repair only, so that revision B's tie-break keeps its 3 ns.
set vector_clocks [get_pins {u_search_engine.vector_x*/CLK u_search_engine.vector_y*/CLK}]
set_clock_uncertainty -setup [expr {0.25 + 3.1}] $vector_clocks
repair_timing_helper -setup
unset_clock_uncertainty -setup $vector_clocks

# Hold repair at both corners
repair_timing_helper -hold

# Antenna diodes beside the memory clock pins on their leaves, and beside any gate that the repairs put on a
# memory's net (flow/macro_diodes.tcl), legalized with the repair's buffers
source [file join $::env(FLOW_DIR) macro_diodes.tcl]
macro_diodes::add cts
detailed_placement
check_placement -verbose

# Supplies for the buffers that repair added
global_connect

# Figures after the tree
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
