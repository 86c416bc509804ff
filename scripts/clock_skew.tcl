# Clock tree figures of a routed database at one corner: make clock-skew
# Environment: SKEW_ODB, SKEW_SPEF, SKEW_CORNER (slow or fast), SKEW_REPORT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SKEW_CORNER)
set report_file $::env(SKEW_REPORT)
set failures 0
set out [open $report_file w]
proc report {verdict name text} {
  global out failures
  set line [format "%-5s %-24s %s" $verdict $name $text]
  puts $line
  puts $out $line
  if {$verdict eq "FAIL"} { incr failures }
}

# One corner per session
switch $corner {
  slow { set suffix slow_1p08V_125C; set memory_suffix slow_1p08V_125C }
  fast { set suffix fast_1p32V_m40C; set memory_suffix fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix.lib
}
read_db $::env(SKEW_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ivtc.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)
set block [ord::get_db_block]
report_worst_slack -max

# Clock of a sink, through buffers, inverters and clock gates back to the port
set clock_nets [dict create]
proc clock_root {net} {
  global clock_nets
  set hops 0
  dict set clock_nets [$net getName] $net
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [incr hops] > 64} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    dict set clock_nets [$net getName] $net
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc arrival {pin_name} {
  set latest ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set value [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $value > $latest} { set latest $value }
  }
  $paths finish
  return $latest
}

# Sinks
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach mterm {A_CLK B_CLK} {
      if {[$inst findITerm $mterm] ne "NULL"} { lappend pins $mterm }
    }
    set kind memory
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    set pins CLK
    set kind register
  } else {
    continue
  }
  foreach mterm $pins {
    set iterm [$inst findITerm $mterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      report FAIL unclocked "[$inst getName]/$mterm has no clock net"
      continue
    }
    set root [clock_root $net]
    set name "[$inst getName]/$mterm"
    set latency [arrival $name]
    if {$root eq "" || $latency eq ""} {
      report FAIL unclocked "$name has no clock arrival"
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $root $kind $name $latency $x $y]
  }
}
if {![llength $sinks]} {
  report FAIL sinks "no clock sink found"
}

# Insertion delay and skew by clock
foreach clock {clk reg_clk} {
  set registers [lmap sink $sinks {expr {[lindex $sink 0] eq $clock && [lindex $sink 1] eq "register" ? [lindex $sink 3] : [continue]}}]
  set memories [lmap sink $sinks {expr {[lindex $sink 0] eq $clock && [lindex $sink 1] eq "memory" ? [lindex $sink 3] : [continue]}}]
  if {![llength $registers]} {
    report FAIL $clock "no register on the clock"
    continue
  }
  set all [concat $registers $memories]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  report INFO "${clock}_insertion" [format "%d registers and %d memory pins, insertion %.3f to %.3f ns, register mean %.3f ns" \
    [llength $registers] [llength $memories] $low $high $mean]
  set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  report INFO "${clock}_skew" [format "%.3f ns across all sinks (registers alone %.3f ns)" [expr {$high - $low}] \
    $spread]

  # The plan's targets for the core clock at the slow corner: mean insertion at most 3.5 ns, register spread at
  # most 0.5 ns
  if {$clock eq "clk" && $corner eq "slow"} {
    report [expr {$mean <= 3.5 ? "PASS" : "FAIL"}] clk_insertion_target [format "register mean %.3f ns (at most 3.5 ns)" $mean]
    report [expr {$spread <= 0.5 ? "PASS" : "FAIL"}] clk_spread_target [format "registers %.3f ns apart (at most 0.5 ns)" $spread]
  }
}

# Memory clocks against the registers around them
# A memory's clock must arrive within the setup uncertainty (0.25 ns) of the mean of the registers within
# 150 um of its clock pin, since its read data and write data come from and go to those registers.
set radius [ord::microns_to_dbu 150]
set worst 0
foreach sink $sinks {
  lassign $sink root kind name latency x y
  if {$kind ne "memory"} continue
  set near {}
  foreach other $sinks {
    lassign $other other_root other_kind other_name other_latency ox oy
    if {$other_kind ne "register" || $other_root ne $root} continue
    if {hypot($ox - $x, $oy - $y) <= $radius} { lappend near $other_latency }
  }
  if {![llength $near]} {
    report FAIL memory_balance "$name has no register of its clock within 150 um"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
  set offset [expr {$latency - $mean}]
  if {abs($offset) > abs($worst)} { set worst $offset }
  report [expr {abs($offset) <= 0.25 ? "INFO" : "FAIL"}] memory_balance \
    [format "%s at %.3f ns, %+.3f ns from the mean of %d registers nearby" $name $latency $offset [llength $near]]
}
report INFO memory_balance_worst [format "%+.3f ns" $worst]

# Fanout on clock nets
# The kit's Liberty sets a fanout limit of 8, and it binds the tree too.
set over 0
foreach net [dict values $clock_nets] {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > 8} {
    incr over
    if {$over <= 10} {
      report FAIL clock_fanout "[$net getName] drives $loads pins"
    }
  }
}
if {!$over} {
  report PASS clock_fanout "each of [dict size $clock_nets] clock nets drives at most 8 pins"
}

report [expr {$failures ? "FAIL" : "PASS"}] clock_skew "$corner corner, $failures failures"
close $out
