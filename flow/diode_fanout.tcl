# Fanout added by antenna diodes
# An antenna diode's pin is an input with the library's default fanout load of 1, so the resizer counts every
# diode that antenna repair adds against the fanout limit of 8; sign-off counts diodes as capacitance and not
# as fanout (its electrical class says so, run 023). In run 023 the global route's and the detailed router's
# antenna repairs left 32 nets over the limit by their diodes alone, and the ECO's repair_design split them:
# on u_window_fetch's staging_shift tree it put a buffer behind a 0.2 pF detoured wire, whose Steiner estimate
# was short, and the staging registers lost 0.2 ns (run 023, routed -0.276 ns, after two rounds -0.232 ns with
# 185 endpoints failing after the first). Here such a net keeps its driver's wire: the loads with the most setup
# slack, with the diodes within 10 um of them, move behind buffers of at most 8 loads each until the net has 8
# loads, so that repair_design leaves it alone.
namespace eval diode_fanout {
  variable limit 8
  variable diode sg13g2_antennanp
}

proc diode_fanout::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

proc diode_fanout::sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets over the limit with diodes among their loads
proc diode_fanout::over {} {
  variable limit
  variable diode
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        incr diodes
      }
    }
    if {$loads > $limit && $diodes} {
      incr count
    }
  }
  return $count
}

# Returns the number of buffers inserted; tag keeps the names of separate calls apart
proc diode_fanout::repair {tag} {
  variable limit
  variable diode
  set block [ord::get_db_block]
  set near [ord::microns_to_dbu 10]
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        lappend diodes $iterm
      } else {
        lappend loads $iterm
      }
    }
    set total [expr {[llength $loads] + [llength $diodes]}]
    if {$total <= $limit || [llength $diodes] == 0} continue
    # Loads by setup slack, most first
    set ranked {}
    foreach iterm $loads {
      set pin [sta_pin $iterm]
      set slack 1e9
      if {$pin ne "NULL" && $pin ne ""} {
        catch {set slack [get_property $pin slack_max]}
        if {$slack eq "" || $slack eq "INF"} {
          set slack 1e9
        }
      }
      lappend ranked [list $iterm $slack]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    # Loads move with their diodes, in buffers of at most the limit each, until the net is down to the limit
    # with the buffers' inputs counted
    set buckets {}
    set bucket {}
    set moved 0
    set left $diodes
    foreach entry $ranked {
      set buffers [expr {[llength $buckets] + ([llength $bucket] ? 1 : 0)}]
      if {$total - $moved + $buffers <= $limit} break
      set iterm [lindex $entry 0]
      set unit [list $iterm]
      lassign [location $iterm] x y
      set keep {}
      foreach d $left {
        lassign [location $d] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $near} {
          lappend unit $d
        } else {
          lappend keep $d
        }
      }
      set left $keep
      if {[llength $bucket] + [llength $unit] > $limit && [llength $bucket]} {
        lappend buckets $bucket
        set bucket {}
      }
      lappend bucket {*}$unit
      incr moved [llength $unit]
    }
    if {[llength $bucket]} {
      lappend buckets $bucket
    }
    set buckets [lmap b $buckets {expr {[llength $b] > 1 ? $b : [continue]}}]
    set moved [tcl::mathop::+ 0 {*}[lmap b $buckets {llength $b}]]
    if {$total - $moved + [llength $buckets] > $limit || [llength $buckets] == 0} {
      utl::warn FLW 966 "[$net getName]: $total loads with [llength $diodes] diodes, not brought to $limit by\
        moving loads; repair_design splits it."
      continue
    }
    foreach bucket $buckets {
      set sx 0
      set sy 0
      foreach iterm $bucket {
        lassign [location $iterm] x y
        incr sx $x
        incr sy $y
      }
      set n [llength $bucket]
      set pins [lmap iterm $bucket {sta_pin $iterm}]
      set sta_net [[lindex $pins 0] net]
      insert_buffer -net $sta_net -load_pins $pins -buffer_cell sg13g2_buf_2 \
        -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
        -buffer_name diode_fanout_${tag}_$index -net_name diode_fanout_${tag}_net_$index
      incr index
    }
    utl::info FLW 967 "[$net getName]: $total loads with [llength $diodes] diodes; $moved of them behind\
      [llength $buckets] buffers."
  }
  return $index
}
