# Buffer trees for high-fanout nets
# The resizer repairs a fanout limit by splitting off the farthest loads behind a buffer and repeating, so a net
# with hundreds of loads becomes a chain of buffers, each driving seven loads and the next buffer. In run 023 the
# barrel shifter's select bit u_window_fetch.staging_shift[0][0] reached its 668 loads through 13 buffers in
# series, 6.3 ns of the 9.26 ns period, and the staging registers behind it were the worst setup paths from
# placement to sign-off. Here each such net loses the resizer's buffers and gets a balanced tree: its loads are
# split by recursive bisection into groups of at most seven that lie together, each group gets a buffer at its
# centroid, and the buffers' inputs are grouped again level by level until the driver has at most seven loads.
# Seven rather than the library's eight leaves one load for an antenna diode on every net of the tree (run 023:
# 32 nets over the limit after routing, each by its diodes).
# A net is rebuilt when its tree is more than two levels deeper than a balanced tree of its loads would be.
# Not sourced by the flow. Run 026 (scripts/fanout_trees_trial.tcl on run 023's global placement) rebuilt 82
# nets with 5,476 buffers in 27 minutes; the placement repair then left the argmin's stage_sad registers at
# -0.275 ns against +0.106 ns without the trees, and of three staging registers one gained 0.85 ns and one lost
# 1.45 ns, so the trees stay out until their buffers are sized and placed for timing.
namespace eval fanout_trees {
  variable group_size 7
  variable count 0
}

# Buffers that the resizer added (repair_design and repair_timing name them so), as opposed to the netlist's own
proc fanout_trees::resizer_buffer {inst} {
  set cell [get_property $inst ref_name]
  if {![string match sg13g2_buf_* $cell]} {
    return 0
  }
  return [regexp {^(place|fanout|rebuffer|split|wire|max_cap|max_length)\d} [get_property $inst name]]
}

proc fanout_trees::output_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    return $pin
  }
  return ""
}

proc fanout_trees::input_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    return $pin
  }
  return ""
}

# Walks the resizer's buffers below a net: {depth leaf_pins buffers}
proc fanout_trees::walk {net depth} {
  set max_depth $depth
  set leaves {}
  set buffers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    if {[resizer_buffer $inst]} {
      set out [output_pin $inst]
      if {$out eq "" || [$out net] eq "NULL" || [$out net] eq ""} {
        lappend leaves $pin
        continue
      }
      lassign [walk [$out net] [expr {$depth + 1}]] sub_depth sub_leaves sub_buffers
      set max_depth [expr {max($max_depth, $sub_depth)}]
      lappend leaves {*}$sub_leaves
      lappend buffers $inst {*}$sub_buffers
    } else {
      lappend leaves $pin
    }
  }
  return [list $max_depth $leaves $buffers]
}

proc fanout_trees::location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

# Splits {pin x y} items into groups of at most group_size along the longer side, in proportion to the groups
# that each half needs
proc fanout_trees::bisect {items} {
  variable group_size
  set n [llength $items]
  if {$n <= $group_size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {($n + $group_size - 1) / $group_size}]
  set first [expr {int(round(double($n) * ($groups / 2) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]]] [bisect [lrange $sorted $first end]]]
}

proc fanout_trees::centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set n [llength $items]
  return [list [ord::dbu_to_microns [expr {round($sx / $n)}]] [ord::dbu_to_microns [expr {round($sy / $n)}]]]
}

# Rebuilds the tree of one driver pin's net; returns the number of buffers inserted
proc fanout_trees::rebuild {driver} {
  variable group_size
  variable count
  set net [$driver net]
  lassign [walk $net 0] depth leaves buffers
  set loads [llength $leaves]
  if {$loads < 16} {
    return 0
  }
  set levels [expr {int(ceil(log($loads) / log($group_size)))}]
  if {$depth <= $levels + 1} {
    return 0
  }
  set name [get_full_name $net]
  # An empty list would strip every buffer of the design, the clock tree too
  if {[llength $buffers] == 0} {
    return 0
  }
  remove_buffers {*}[lmap inst $buffers {get_full_name $inst}]
  set net [$driver net]
  set leaves [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $leaves] != $loads} {
    utl::warn FLW 963 "$name: [llength $leaves] loads after the resizer's buffers went, against $loads in its\
      tree; repair_design buffers it again."
    return 0
  }
  set items [lmap pin $leaves {list $pin {*}[location $pin]}]
  set inserted 0
  set level 0
  while {[llength $items] > $group_size} {
    set next {}
    foreach group [bisect $items] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set cell [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
      # insert_buffer takes the names as stems and returns the buffer
      set buffer [insert_buffer -net $net -load_pins [lmap item $group {lindex $item 0}] -buffer_cell $cell \
        -location [centroid $group] -buffer_name ftree_$count -net_name ftree_net_$count]
      incr count
      incr inserted
      set pin [input_pin $buffer]
      lappend next [list $pin {*}[location $pin]]
    }
    set items $next
    incr level
  }
  utl::info FLW 964 [format "%s: %d loads, %d buffers in %d levels in place of %d buffers %d deep." $name $loads \
    $inserted $level [llength $buffers] $depth]
  return $inserted
}

# Every driver pin of a net whose loads include a resizer's buffer, and that is not itself one
proc fanout_trees::rebuild_all {} {
  set drivers {}
  foreach inst [get_cells *] {
    if {[resizer_buffer $inst]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[resizer_buffer [$load instance]]} {
          lappend drivers $pin
          break
        }
      }
    }
  }
  set nets 0
  set inserted 0
  foreach driver $drivers {
    set added [rebuild $driver]
    if {$added} {
      incr nets
      incr inserted $added
    }
  }
  utl::info FLW 965 "Buffer trees: $nets nets rebuilt with $inserted buffers."
}
