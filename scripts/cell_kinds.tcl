# Placed cells by kind: CELL_KINDS_ODB=6_final.odb openroad -no_init -exit scripts/cell_kinds.tcl
# Kinds follow the names that each step gives its cells. What no step named is logic from synthesis.
read_db $::env(CELL_KINDS_ODB)
set kinds {logic ties spares clock_tree hold_buffers repair_buffers antenna_diodes taps fill_decap}
set counts [dict create]
foreach kind [concat $kinds macros] {
  dict set counts $kind 0
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return macros }
  if {[regexp {^sg13g2_(fill|decap)_} $cell]} { return fill_decap }
  if {[$master getType] eq "CORE_WELLTAP"} { return taps }
  if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} { return antenna_diodes }
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^(clkbuf|clkload|clkinv|delaybuf|cts)} $name]} { return clock_tree }
  if {[regexp {^hold\d+$} $name]} { return hold_buffers }
  if {[regexp {^(place|fanout|wire|rebuffer|split|load_slew|max_cap|max_length|input|output)\d+$} $name]
      || [regexp {^scan_(in|out)_buffer_\d+$} $name]} {
    return repair_buffers
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $cell]} { return ties }
  return logic
}

set stray_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set kind [cell_kind $inst]
  dict incr counts $kind
  if {$kind eq "logic" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    incr stray_buffers
  }
}

set total 0
foreach kind $kinds {
  puts [format "%-16s %7d" $kind [dict get $counts $kind]]
  incr total [dict get $counts $kind]
}
puts [format "%-16s %7d" placed_cells $total]
puts [format "%-16s %7d" macros [dict get $counts macros]]
# A buffer among the logic would come from a step whose names this script does not know
puts [format "%-16s %7d" logic_buffers $stray_buffers]

# Repair buffers by the step that named them
set steps [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind $inst] eq "repair_buffers" && [regexp {^([a-z_]+?)_?\d+$} [$inst getName] -> step]} {
    dict incr steps $step
  }
}
dict for {step count} $steps {
  puts [format "  repair %-16s %6d" $step $count]
}

# Tie cells by what they hold
set held [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind $inst] ne "ties"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        dict incr held memory_pins
      } elseif {[[$load getMTerm] getName] eq "RESET_B"} {
        dict incr held flop_resets
      } else {
        dict incr held other_pins
      }
    }
  }
}
dict for {what count} $held {
  puts [format "  ties on %-14s %6d" $what $count]
}
