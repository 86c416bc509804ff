# Timing ECO on the routed database, in rounds
# Detailed routing detours some long nets far beyond their global routes, so the last repair runs on extracted
# parasitics. Only new and resized cells move, and only the nets that they touch are routed again. Each round
# ends with a new extraction of its own result, and another round follows while setup, hold, slew,
# capacitance or the memory clock balance still fail on it, up to two rounds: each round costs a detailed route
# over the whole die.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
set_propagated_clock [all_clocks]

# Parasitics of changed nets
# A net that a repair creates or changes has no extracted parasitics. Without an estimate the resizer times it
# by wire load models, which carry no wire at all here: in run 019 a buffer_1 that repair_design added drove
# 265 fF that it had timed as a few fF, and the path lost 0.9 ns after the reroute. The placement estimate,
# with the per-corner layer values of flow/parasitics.tcl, is made for every net first; the extracted
# parasitics then replace it on every net that the SPEF holds, and a net changed later is estimated again.
estimate_parasitics -placement

# Extraction
# Extraction rewrites the routed wires in a form that the detailed router then rejects (DRT-1010), so it runs
# on a saved database in a session of its own. It follows sign-off's: the kit's rules with the technology
# LEF's cut resistances (20 ohms on Via1 to Via4), and wire capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one.
proc read_extracted {odb} {
  set spef [file join $::env(OBJECTS_DIR) route_eco.spef]
  set script [open $spef.tcl w]
  puts $script "read_db $odb"
  puts $script {foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }}
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $spef.tcl > $spef.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
  }
  # Both corners' files stay for the round, which reads them again after the memory clock moves
  file delete $spef
  return $spef.fast
}

# Hold at the fast corner, timed alone
# With both corners in one session, the timer gives the fast corner the slow corner's clock latency up to each
# clock gate, so the session shows fast hold misses that a timing of the fast corner alone, as sign-off times
# it, does not have (run 021: -0.045 ns in the session, +0.03 ns alone). The decision on another round reads
# the fast hold from a session of its own, on the saved database and its fast extraction.
proc fast_hold {odb spef} {
  set script [open $spef.hold.tcl w]
  puts $script "read_db $odb"
  foreach lib $::env(FAST_LIB_FILES) {
    puts $script "read_liberty $lib"
  }
  puts $script "set ::clock_tree_built 1"
  puts $script "read_sdc $::env(IVTC_SDC)"
  puts $script {set_propagated_clock [all_clocks]}
  puts $script "read_spef $spef"
  puts $script {puts [format "fast hold %.4f %.4f" [sta::worst_slack -min] [sta::total_negative_slack -min]]}
  puts $script {report_checks -path_delay min -group_path_count 5 -format end}
  close $script
  set text [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $spef.hold.tcl 2>@1]
  file delete $spef.hold.tcl
  if {![regexp -line {^fast hold (\S+) (\S+)$} $text -> worst total]} {
    utl::error FLW 958 "The fast corner's own hold timing gave no result:\n$text"
  }
  puts $text
  return [list $worst $total]
}

# Memory clock balance
# A memory's clock must arrive within 0.25 ns of the mean of the registers within 150 um of its pin (make
# clock-skew), and routing moves it by up to 0.15 ns from the tree stage's estimate (run 021: -0.312 and
# +0.309 ns at the slow corner). A pin that misses by more than 0.15 ns on the extracted figures moves, or its
# clock gate moves, to the net of the ungated tree within 400 um, with room under the fanout limit, that brings
# the pin nearest that mean: a leaf by its registers' mean arrival, a level above by its buffer's.
# The tree builder's delay chains whose sinks left for register leaves (flow/cts.tcl) drive nothing, and their
# nets are taps 0.1 ns apart, so they are candidates too. A write clock gate can need one (run 027: ref_band
# bank 1 at +0.284 ns, with no leaf or level within reach early enough for the gate's own 0.18 ns).
proc sink_arrival {pin_name} {
  set latest ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set value [[$paths next] arrival]
    if {$latest eq "" || $value > $latest} { set latest $value }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : $latest * 1e9}]
}
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# A net of the ungated tree: buffers alone back to the clock port
proc register_leaf {net} {
  while {![llength [$net getBTerms]]} {
    set source [net_source $net]
    if {$source eq "NULL" || ![string match sg13g2_buf* [[[$source getInst] getMaster] getName]]} { return 0 }
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
proc open_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return 0 }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ![open_chain $output]} { return 0 }
  }
  return 1
}
proc memory_balance {{move 1}} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu 150]
  set reach [ord::microns_to_dbu 400]
  sta::worst_slack -max

  # Register arrivals, and the leaves that can take one more load
  set registers {}
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set arrival [sink_arrival "[$inst getName]/CLK"]
    if {$arrival eq ""} continue
    lassign [$iterm getAvgXY] ok x y
    lappend registers [list $x $y $arrival]
    dict lappend leaves [$net getName] $arrival
  }

  # Nets of the ungated tree that the tree builder made, the leaves, the levels above them and the open delay
  # chains, not the chain that delays the whole tree
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![string match clknet_* [$net getName]] && !([string match delaynet_* [$net getName]] && [open_chain $net])} continue
    set driver [net_source $net]
    if {$driver eq "NULL" || ![register_leaf $net]} continue
    lappend tree_nets $net
  }

  set worst 0
  set moved {}
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach mterm {A_CLK B_CLK} {
      set pin [$memory findITerm $mterm]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      set name "[$memory getName]/$mterm"
      set arrival [sink_arrival $name]
      lassign [$pin getAvgXY] ok x y
      set near {}
      foreach register $registers {
        lassign $register rx ry value
        if {hypot($rx - $x, $ry - $y) <= $radius} { lappend near $value }
      }
      if {$arrival eq "" || ![llength $near]} continue
      set target [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
      set offset [expr {$arrival - $target}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {!$move || abs($offset) <= 0.15} continue

      # The pin itself, or the clock gate in front of it
      set element $pin
      set source [net_source [$pin getNet]]
      if {$source ne "NULL" && [[[$source getInst] getMaster] findMTerm GATE] ne "NULL"} {
        set element [[$source getInst] findITerm CLK]
      }
      set element_name "[[$element getInst] getName]/[[$element getMTerm] getName]"
      set through [expr {$arrival - [sink_arrival $element_name]}]
      set current [[$element getNet] getName]
      set best ""
      set best_error [expr {abs($offset) - 0.05}]
      foreach net $tree_nets {
        set leaf [$net getName]
        if {$leaf eq $current || [llength [$net getITerms]] > 7} continue
        set driver [net_source $net]
        lassign [[$driver getInst] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} continue
        if {[dict exists $leaves $leaf]} {
          set values [dict get $leaves $leaf]
          set predicted [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $through}]
        } else {
          set predicted [expr {[sink_arrival "[[$driver getInst] getName]/X"] + 0.02 + $through}]
        }
        set error [expr {abs($predicted - $target)}]
        if {$error < $best_error} {
          set best $leaf
          set best_error $error
        }
      }
      if {$best eq ""} {
        utl::warn FLW 946 [format "%s at %+.3f ns from its registers, no leaf within reach brings it nearer." $name $offset]
        continue
      }
      set old_net [$element getNet]
      $element disconnect
      $element connect [$block findNet $best]
      dict lappend leaves $best $target
      lappend moved $old_net [$block findNet $best]
      utl::info FLW 947 [format "%s at %+.3f ns from its registers: %s moves to %s, %.3f ns from them once moved." $name \
        $offset $element_name $best [expr {$best_error}]]
    }
  }
  return [list $worst $moved]
}

# Register clock spread
# The plan allows 0.5 ns between the earliest and the latest register of the core clock at the slow corner. The
# tree builder places its level buffers on the H-tree's branch points, and where a macro covers a point the
# buffer lands up to 600 um away, so some east branches arrive 0.2 to 0.3 ns late once routed (run 027: 0.738 ns,
# the latest behind a 563 um and a 434 um wire). A buffer of the tree whose latest register is more than 0.43 ns
# after the earliest moves to a net of the same tree within 400 um, one that drives no register and has room
# under the fanout limit, that brings that register nearest 0.3 ns after the earliest and none of its registers
# ahead of the earliest. Buffers nearest the root go first, so that one move takes a whole late branch, and a
# branch behind a clock gate stays behind that gate. From run 027's routed tree at the slow corner, the new wire
# is taken as 6 ps per 100 um, and 25 ps per 100 um more beyond 250 um, and the moved buffer's own delay as
# 0.122 ns, 20 ps more per 100 um beyond 100 um, because the slew at its input grows with the wire. The moves
# are made once, in the first round, and the spread calls for no round of its own: in run 030 a second round
# that moved three more buffers stopped in its hold repair with GRT-0232, and in run 031 a second pass on
# predicted arrivals moved a level 5 buffer and left the spread wider than before (0.884 ns).
proc tree_top {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source [net_source $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
proc clock_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source [net_source $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc buffer_source {source} {
  return [expr {$source ne "NULL" && [string match sg13g2_buf* [[[$source getInst] getMaster] getName]]}]
}
# Buffers between a buffer and the first cell of its tree that is not a buffer
proc ancestors {buffer} {
  set lineage {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set source [net_source $net]
    if {![buffer_source $source]} break
    lappend lineage [[$source getInst] getName]
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $lineage
}
proc leaf_balance {{move 1}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 400]
  sta::worst_slack -max

  # Registers of the core clock
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_port $net] ne "clk"} continue
    set arrival [sink_arrival "[$inst getName]/CLK"]
    if {$arrival ne ""} { lappend registers [list $net $arrival] }
  }
  set values [lmap register $registers {lindex $register 1}]
  set earliest [tcl::mathfunc::min {*}$values]
  set spread [expr {[tcl::mathfunc::max {*}$values] - $earliest}]
  if {!$move} { return [list $spread {}] }

  # Earliest and latest register behind every buffer of the tree, and the buffer's depth
  set behind [dict create]
  foreach register $registers {
    lassign $register net arrival
    for {set source [net_source $net]} {[buffer_source $source]} {set source [net_source $net]} {
      set name [[$source getInst] getName]
      if {[dict exists $behind $name]} {
        lassign [dict get $behind $name] low high
        dict set behind $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set behind $name [list $arrival $arrival]
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
  }
  set movers {}
  dict for {name range} $behind {
    lassign $range low high
    if {$high - $earliest <= 0.43} continue
    lappend movers [list $name [llength [ancestors [$block findInst $name]]] $low $high]
  }

  # Taps: buffered nets of the core clock that drive no register
  set register_nets [dict create]
  foreach register $registers {
    dict set register_nets [[lindex $register 0] getName] 1
  }
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $register_nets [$net getName]]} continue
    set source [net_source $net]
    if {![buffer_source $source] || [clock_port $net] ne "clk"} continue
    lappend taps [list $net [tree_top $net] [sink_arrival "[[$source getInst] getName]/X"]]
  }

  # Nearest the root first, so that one move takes a whole late branch
  set moved {}
  set moved_buffers [dict create]
  set shifts [dict create]
  set stranded {}
  foreach mover [lsort -integer -index 1 $movers] {
    lassign $mover name depth low high
    set buffer [$block findInst $name]
    set lineage [ancestors $buffer]
    if {[llength [lmap ancestor $lineage {expr {[dict exists $moved_buffers $ancestor] ? 1 : [continue]}}]]} continue
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set top [tree_top $parent]
    set output_arrival [sink_arrival "$name/X"]
    lassign [$buffer getLocation] x y
    set best ""
    set best_error 1e30
    foreach tap $taps {
      lassign $tap candidate candidate_top arrival
      if {$candidate eq $parent || $candidate_top ne $top || $arrival eq ""} continue
      if {[llength [$candidate getITerms]] > 8} continue
      set driver [[net_source $candidate] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance > $reach || $driver eq $buffer || [lsearch -exact [ancestors $driver] $name] >= 0} continue
      set length [ord::dbu_to_microns $distance]
      set wire [expr {0.005 + 6e-5 * $length + 2.5e-4 * max(0, $length - 250)}]
      set delay [expr {0.122 + 2e-4 * max(0, $length - 100)}]
      set shift [expr {$arrival + $wire + $delay - $output_arrival}]
      if {$high + $shift - $earliest > 0.44 || $low + $shift < $earliest + 0.02} continue
      set error [expr {abs($high + $shift - $earliest - 0.30)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
        set best_shift $shift
      }
    }
    if {$best eq ""} {
      set output [[$buffer findITerm X] getNet]
      if {$output ne "NULL" && [dict exists $register_nets [$output getName]]} {
        utl::warn FLW 948 [format "Leaf buffer %s at %.3f ns after the earliest register, no tap within reach brings it nearer." \
          $name [expr {$high - $earliest}]]
        lappend stranded $output
      }
      continue
    }
    $input disconnect
    $input connect $best
    dict set moved_buffers $name 1
    dict set shifts $name $best_shift
    lappend moved $parent $best
    utl::info FLW 949 [format "%s, registers %.3f to %.3f ns after the earliest, moves to %s, %+.3f ns." $name \
      [expr {$low - $earliest}] [expr {$high - $earliest}] [$best getName] $best_shift]
  }

  # Registers of a leaf that no tap brings nearer
  # Each goes to the nearest register net of the same tree, within 200 um, with a load to spare and with its
  # registers 0.02 to 0.40 ns after the earliest once the moves above are counted. The new wire is taken as 6 ps
  # per 100 um. In run 032 the six registers of two line clock leaves stood 0.15 ns behind all others. On run
  # 032's routed database (run 035) 28 registers moved, 4 found no net, and the spread on the ECO's
  # extraction fell from 0.615 to 0.448 ns.
  set latest [dict create]
  foreach register $registers {
    lassign $register net arrival
    set key [$net getName]
    if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
      dict set latest $key $arrival
    }
  }
  set sink_reach [ord::microns_to_dbu 200]
  foreach output $stranded {
    set top [tree_top $output]
    foreach iterm [$output getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] x y
      set best ""
      set best_distance ""
      dict for {key arrival} $latest {
        set candidate [$block findNet $key]
        if {$candidate eq $output || [llength [$candidate getITerms]] > 8} continue
        set source [net_source $candidate]
        if {![buffer_source $source] || [tree_top $candidate] ne $top} continue
        set driver [$source getInst]
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance > $sink_reach} continue
        set shift 0.0
        foreach buffer [list [$driver getName] {*}[ancestors $driver]] {
          if {[dict exists $shifts $buffer]} {
            set shift [expr {$shift + [dict get $shifts $buffer]}]
          }
        }
        set predicted [expr {$arrival + $shift + 6e-5 * [ord::dbu_to_microns $distance] - $earliest}]
        if {$predicted > 0.40 || $predicted < 0.02} continue
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
          set best_predicted $predicted
        }
      }
      if {$best eq ""} {
        utl::warn FLW 959 "[$sink getName] finds no register net within reach."
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend moved $output $best
      utl::info FLW 950 [format "%s moves to %s, %.1f um from its driver, %.3f ns after the earliest." [$sink getName] \
        [$best getName] [ord::dbu_to_microns $best_distance] $best_predicted]
    }
  }
  return [list $spread $moved]
}

# Clock buffers that drive nothing
# A buffer or inverter of the clock trees whose output reaches no input pin and no port goes, with its output
# net. The moves above leave such buffers where a branch lost all its loads, and flow/cts.tcl's memory clock
# pin moves leave one at the end of a delay chain (run 037: six tree buffers and delaybuf_9_clk). A removal can
# leave the parent idle in turn, so the search repeats until it finds none. The tree builder's dummy loads
# (clkload*) have no output net and stay. The open delay chains that memory_balance takes as taps go too, so a
# second round's memory balance has only the leaves and levels to move to.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set parents [dict create]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[$output getSigType] ne "CLOCK" && ![regexp {^(clknet|delaynet)_} [$output getName]]} continue
      if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set parents [[$iterm getNet] getName] 1
        }
      }
      set name [$inst getName]
      set output_name [$output getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict unset parents $output_name
      incr removed
      set found 1
      utl::info FLW 938 "$name ($master) drives nothing on $output_name and is removed with it."
    }
  }
  utl::info FLW 939 "$removed clock buffers that drove nothing removed."
  return [list $removed [lmap name [dict keys $parents] {$block findNet $name}]]
}

# Figures on the parasitics loaded; returns 1 while any class fails. With a database and its fast extraction
# given, fast hold comes from the fast corner timed alone.
# Worst slack of the timing paths themselves
# After insert_buffer in a session, sta::worst_slack kept -9.07 ns on a clock gate's SCE pin whose only path
# has +29.9 ns (run 023's routed database with the diode buffers), so the figures come from the path search that
# report_checks uses.
proc path_slack {corner min_max} {
  set worst 1e30
  foreach path_end [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  # The path search gives seconds
  return [expr {$worst * 1e9}]
}

# Pins near their slew or capacitance limit
# OpenSTA's violation count and its -violators report left out an SRAM output at 64.95 fF against its 64 fF
# limit that its own verbose report marks as violated (run 048), so the ECO never saw it and sign-off failed on
# it. The pins come instead from the verbose report of the worst pins, with the limit and the load that it
# prints, and a pin counts when its load is over the limit less the margin (in percent). The report is sorted by
# absolute slack, so it is read far enough down to reach every pin within 20% of a 0.3 pF limit.
proc limit_pins {margin} {
  set pins [dict create]
  foreach {check quantity} {max_slew slew max_capacitance capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -max_count 400 -verbose -digits 5
    set text [sta::redirect_string_end]
    set name ""
    set limit ""
    set read 0
    foreach line [split $text \n] {
      if {[regexp {^Pin (\S+) } $line -> name]} {
        set limit ""
      } elseif {[regexp "^max $quantity\\s+(\\S+)\$" $line -> limit]} {
      } elseif {$name ne "" && $limit ne "" && [regexp "^$quantity\\s+(\\S+)\$" $line -> load]} {
        incr read
        if {$load > $limit * (1.0 - $margin / 100.0)} {
          dict set pins $name [format "%s %.5f against %.5f" $quantity $load $limit]
        }
        set name ""
      }
    }
    if {!$read} {
      utl::error FLW 934 "The $check report gave no pins:\n$text"
    }
  }
  return $pins
}

proc routed_figures {label {odb ""} {fast_spef ""}} {
  set failing 0
  foreach corner {slow fast} {
    set setup [path_slack $corner max]
    set hold [path_slack $corner min]
    set hold_total [sta::total_negative_slack -corner $corner -min]
    puts [format "%s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      $setup [sta::total_negative_slack -corner $corner -max] $hold $hold_total]
    if {$corner eq "fast" && $odb ne ""} {
      lassign [fast_hold $odb $fast_spef] hold hold_total
      puts [format "%s, corner fast timed alone: hold WNS %.3f ns, TNS %.3f ns" $label $hold $hold_total]
    }
    if {$setup < 0 || $hold < 0} {
      set failing 1
    }
  }
  puts [format "%s: core clock registers %.3f ns apart" $label [lindex [leaf_balance 0] 0]]
  set balance [lindex [memory_balance 0] 0]
  puts [format "%s: memory clocks at most %+.3f ns from their registers" $label $balance]
  if {abs($balance) > 0.25} {
    set failing 1
  }
  # The round's own antenna passes can take a net over the fanout limit again by its diodes. Sign-off does not
  # count diodes as fanout (run 023's electrical class says so), so this is shown and calls for no round; the
  # next round's repair mends it first, so that repair_design does not split the net.
  puts [format "%s: %d nets over the fanout limit with antenna diodes among their loads" $label \
    [diode_fanout::over]]
  set over [limit_pins 0]
  puts [format "%s: %d pins over their slew or capacitance limit" $label [dict size $over]]
  dict for {name text} $over {
    puts "  $name: $text"
    set failing 1
  }
  return $failing
}

source [file join $::env(FLOW_DIR) diode_fanout.tcl]
source [file join $::env(FLOW_DIR) macro_diodes.tcl]
set routed [file join $::env(RESULTS_DIR) 5_2_route.odb]
set fast_spef [read_extracted $routed]
set failing [routed_figures "Routed" $routed $fast_spef]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# The flow sources this script inside a procedure, so what the rounds share is global
set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend ::eco_route_args -or_seed $::env(OR_SEED)
}
source [file join $::env(FLOW_DIR) router_settings.tcl]

# Limits that repair_design leaves
# repair_design judges a long net by its Steiner tree, so a net that the router detoured around a macro column
# can keep a slew or capacitance miss that its estimate does not show (run 020: 5 slew and 7 capacitance misses
# left after two rounds). Their drivers are upsized on the extracted figures, and what still misses gets a
# buffer beside its driver.
# Drivers of the pins within 10% of a slew or capacitance limit on the loaded parasitics, each swapped for up
# to four times the drive in its own family
proc upsize_violators {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach name [dict keys [limit_pins 10]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::warn FLW 955 "Pin $name of a limit report not found."
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set pins [sta::net_driver_pins $net]
    foreach driver $pins {
      if {[$driver is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base drive]} continue
    # Four times the drive where the family has it, else the strongest below that
    foreach bigger [lsort -integer -decreasing {2 4 8 16}] {
      if {$bigger <= $drive || $bigger > 4 * $drive} continue
      if {[$db findMaster ${base}_$bigger] ne "NULL"} {
        replace_cell [sta::find_instance $name] ${base}_$bigger
        utl::info FLW 956 "$name: $master to ${base}_$bigger for a slew or capacitance limit."
        incr swapped
        break
      }
    }
  }
  return $swapped
}

# Nets still within 10% of a limit after the upsizing get a strong buffer beside their driver, which then drives
# only that buffer's input. An SRAM output has no stronger size, so this is its only repair.
proc buffer_violators {tag} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [dict keys [limit_pins 10]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::warn FLW 955 "Pin $name of a limit report not found."
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} continue
    dict set nets [get_full_name $net] [lindex $drivers 0]
  }
  set index 0
  dict for {name driver} $nets {
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_limit_${tag}_$index -net_name eco_limit_${tag}_net_$index
    utl::info FLW 957 "$name: sg13g2_buf_4 eco_limit_${tag}_$index beside its driver for a slew or capacitance limit."
    incr index
  }
  return $index
}

# A copy of an extraction in which the named nets carry their placement estimate instead. read_spef drops the
# parasitics of every net that its file leaves out, so a moved net must be in the file: left out, it was timed
# with no wire at all (run 049, 0 fF on clknet_0_clk after a buffer 400 um away moved onto it). The estimate's
# sections come from the estimator's own SPEF of the corner, in kilohms and in picofarads already scaled for
# the corner, so their capacitances are divided by the extraction's scale and their resistances given in ohms.
# The extraction's name map gives each net an index; a net's section runs from its *D_NET line to the next *END.
proc spef_with_estimates {spef names estimate scale} {
  set list [file join $::env(OBJECTS_DIR) route_eco.moved_nets]
  set stream [open $list w]
  foreach name $names {
    puts $stream [string map {\\ {}} $name]
  }
  close $stream
  set kept $spef.kept
  exec awk {
    FNR == NR { moved[$1] = 1; next }
    /^\*NAME_MAP/ { in_map = 1; print; next }
    in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in moved) { drop[$1] = 1 } }
    in_map && /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ { in_map = 0 }
    /^\*D_NET / { name = $2; gsub(/\\/, "", name); if (($2 in drop) || (name in moved)) { skipping = 1; dropped++ } }
    !skipping { print }
    skipping && /^\*END/ { skipping = 0 }
    END { print dropped + 0 > "/dev/stderr" }
  } $list $spef > $kept 2> $kept.count
  set dropped [string trim [read_file_text $kept.count]]
  exec awk -v scale=$scale {
    FNR == NR { moved[$1] = 1; next }
    /^\*D_NET / { name = $2; gsub(/\\/, "", name); copying = (name in moved); section = ""
                  if (copying) { added++; printf "\n*D_NET %s %.6g\n", $2, $3 / scale }; next }
    !copying { next }
    /^\*CAP/ { section = "cap"; print; next }
    /^\*RES/ { section = "res"; print; next }
    /^\*END/ { print; copying = 0; next }
    section == "cap" && NF == 3 { printf "%s %s %.6g\n", $1, $2, $3 / scale; next }
    section == "cap" && NF == 4 { printf "%s %s %s %.6g\n", $1, $2, $3, $4 / scale; next }
    section == "res" && NF == 4 { printf "%s %s %s %.6g\n", $1, $2, $3, $4 * 1000; next }
    { print }
    END { print added + 0 > "/dev/stderr" }
  } $list $estimate >> $kept 2> $kept.count
  set added [string trim [read_file_text $kept.count]]
  file delete $list $kept.count
  set named [llength [lsort -unique $names]]
  utl::info FLW 933 "$dropped of $named moved clock nets taken out of [file tail $spef], $added estimated in their place."
  return $kept
}
proc read_file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc eco_round {round} {
  set block [ord::get_db_block]
  set route_args $::eco_route_args

  # Cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair
  # Nets that antenna diodes took over the fanout limit first (flow/diode_fanout.tcl), then slew, capacitance and
  # fanout, then setup with the vector stage reserve and hold at both corners. Slew
  # and capacitance keep 20% in hand, because the antenna diodes that the router adds after this repair load
  # some of the long nets again. Setup keeps 0.3 ns for the reroute of the changed nets, which the placement
  # estimate does not see: on run 019's routed database the first round's estimate was 0.29 ns above its
  # extraction (run 020).
  if {$round > 1} {
    remove_fillers
  }
  global_route -start_incremental
  set balance_nets {}
  foreach step [expr {$round == 1 ? {leaf_balance memory_balance remove_idle_buffers}
                                  : {memory_balance remove_idle_buffers}}] {
    set nets [lindex [$step] 1]
    if {[llength $nets]} {
      # By name, since a net that the moves emptied goes with its idle buffer
      lappend balance_nets {*}[lmap net $nets {$net getName}]
      # A clock pin moved by odb leaves the parasitics estimator inconsistent with the extracted parasitics, and
      # repair_design then stops with EST-0104 (run 025). A fresh estimate with the extraction read over it again
      # sets it right. The nets whose pins moved take the placement estimate in that read, which has the wire
      # to each new pin: their old extracted wiring has none, so a buffer moved to a tap hundreds of um away
      # was timed as if it sat on the tap's driver (run 044: a first round whose estimate read +0.313 ns and its
      # extraction -0.379 ns, after the moves had taken the register tree's root).
      set estimate [file join $::env(OBJECTS_DIR) route_eco.estimate.spef]
      estimate_parasitics -placement -spef_file $estimate
      # The extraction still holds the removed buffers and their nets, so the reader's warnings of pins and nets
      # not found (STA-1648, STA-1650) are off for this read
      suppress_message STA 1648
      suppress_message STA 1650
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [file join $::env(OBJECTS_DIR) route_eco.spef.$corner]
        set corner_estimate [file join $::env(OBJECTS_DIR) route_eco.estimate_$corner.spef]
        set kept [spef_with_estimates $spef $balance_nets $corner_estimate $scale]
        read_spef -corner $corner $kept
        file delete $kept $corner_estimate
      }
      unsuppress_message STA 1648
      unsuppress_message STA 1650
    }
  }
  diode_fanout::repair r$round
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  for {set pass 1} {$pass <= 3 && [upsize_violators]} {incr pass} {}
  buffer_violators r$round
  set vector_clocks [get_pins {u_search_engine.vector_x*/CLK u_search_engine.vector_y*/CLK}]
  set_clock_uncertainty -setup [expr {0.25 + 3.1}] $vector_clocks
  # The argmin's pass and best registers keep 1.3 ns more for revision B, whose tie-break puts the center
  # decode, an XNOR2 and a MUX2 at the head of the group compare and spare cells up to 150 um away on the merge
  # compare's inputs: on run 050's clock tree database, on the placement estimate, the compares' paths to
  # best_sad lose 0.69 ns to revision B's map (run 051), and its new nets are routed after this repair. In run
  # 048, 0.4 ns had been too little.
  set compare_clocks [get_pins {u_search_engine.u_argmin.pass_*/CLK u_search_engine.u_argmin.best_*/CLK}]
  set_clock_uncertainty -setup [expr {0.25 + 1.3}] $compare_clocks
  # No buffer removal: removing a buffer merges the global routes of its two nets, and on nets whose routes
  # come from the detailed wiring the merge finds no segment at the buffer's pin and stops the round
  # (GRT-0703, run 047; the same repair without removal ran through on run 047's routed database).
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
  unset_clock_uncertainty -setup $vector_clocks
  unset_clock_uncertainty -setup $compare_clocks
  # Hold keeps 0.1 ns, because the reroute took run 048's first round from +0.052 ns estimated to -0.026 ns
  # extracted at the fast corner, and that miss alone would have called for a second round
  repair_timing -hold -hold_margin 0.1 -verbose
  # New gates on the memories' nets get their diodes, which are legalized and routed with the repair's cells
  macro_diodes::add eco$round
  routed_figures "Round $round, estimated after repair"

  # Legalize the new and resized cells alone
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets to route again
  # Every net on a new, resized, moved or removed cell loses its wires, so the detailed router takes it from new
  # guides.
  set touched [dict create]
  foreach name $balance_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 951 "Round $round: [llength $changed] new or resized cells, [dict size $touched] nets routed again."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # Decap and filler cells
  # Every gap in the rows is filled before the router runs again, because decap cells dropped into a routed
  # layout can break Metal1 spacing to the wires. Decap cells go first, because the kit's Activ and Metal1
  # density minimums (35%) are out of reach with the narrow filler cells alone.
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # Detailed route
  detailed_route {*}$route_args

  # Antennas
  # Diodes placed on the new global routes ahead of this route left two untouched scan pins without an access
  # point (DRT-1231, run 017), so they come after it, with the fillers out for each pass.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    utl::info FLW 953 "Round $round: antenna pass [expr {$pass + 1}] after detailed routing."
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route {*}$route_args
  }

  # The round's own result, extracted
  set odb [file join $::env(OBJECTS_DIR) route_eco_round.odb]
  write_db $odb
  set fast_spef [read_extracted $odb]
  set failing [routed_figures "Round $round, extracted" $odb $fast_spef]
  file delete $odb
  report_checks -path_delay max -group_path_count 5 -format end
  return $failing
}

for {set round 1} {$round <= 2 && $failing} {incr round} {
  set failing [eco_round $round]
}
if {$failing} {
  utl::warn FLW 954 "Timing or electrical violations remain after the ECO rounds."
}
if {[check_antennas]} {
  utl::warn FLW 952 "Antenna violations remain after the ECO."
}
set unprotected [macro_diodes::missing]
if {$unprotected} {
  utl::warn FLW 907 "$unprotected memory inputs or memory-driven gates have no diode (or driver) beside them."
}
file delete [file join $::env(OBJECTS_DIR) route_eco.spef.slow] [file join $::env(OBJECTS_DIR) route_eco.spef.fast]
