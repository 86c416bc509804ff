# Antenna diodes at the memories' pins
# The memories' LEFs give their pins' gate area but not the metal inside the macro, and a memory's output driver
# joins its pin only through the macro's own upper metal. check_antennas, which reads the LEF, therefore passes
# nets that break the kit's antenna rule in the GDS, where the macro's metal and gates count: a memory input can
# carry only part of the wire that the LEF allows it, and a gate that a memory drives is unprotected on the
# layers below the memory's internal join. Each memory input and each gate that a memory output drives gets an
# sg13g2_antennanp beside it, joined by a short wire, so that a diode protects the gate from the lowest metal up.
# A memory input whose standard-cell driver stands as near as a diode would (mostly the tie cells of the unused
# and fixed inputs) is protected by that driver's own diffusion from its Metal1 pin up, and gets none.
#
# The pass adds only what is missing. It runs in the detailed placement stage, so that the diodes are legalized
# before the clock tree is built, then in the tree stage once the memories' clock pins hang on their register
# leaves (each leaf keeps room for the pin and its diode under the fanout limit of 8, flow/cts.tcl), and again
# after every repair that can put a new gate on a memory's net or move a memory pin to a new net.
namespace eval macro_diodes {
  variable diode sg13g2_antennanp
  # A memory pin's diode goes just outside the macro's edge, and a gate's onto the gate, and legalization moves
  # them to free sites, some of them over 40 um from their memory pin or over 15 um from their gate. A diode (or,
  # for a memory input, a standard-cell driver) within these distances counts; beyond them the pin gets a diode.
  variable near_pin 60
  variable near_gate 25
}

proc macro_diodes::center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The iterms that need protection: memory inputs, and the inputs of the cells that memory outputs drive. A memory
# clock pin on the clock port's net is off the net during the tree step (flow/cts_memories.tcl), and is left for
# the pass after the tree has put it on a leaf.
proc macro_diodes::wanted {} {
  variable diode
  variable near_pin
  variable near_gate
  set block [ord::get_db_block]
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [llength [$net getBTerms]]} continue
        lappend wanted [list $iterm $near_pin]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $diode} continue
          lappend wanted [list $load $near_gate]
        }
      }
    }
  }
  return $wanted
}

# What protects the iterm within the distance (um): "diode" for a diode on its net, "driver" for the output of a
# standard cell that drives a memory input's net, and "" for neither
proc macro_diodes::protected {iterm distance} {
  variable diode
  set reach [ord::microns_to_dbu $distance]
  lassign [center $iterm] x y
  set memory_input [[[$iterm getInst] getMaster] isBlock]
  set found ""
  foreach other [[$iterm getNet] getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master getName] eq $diode} {
      set kind diode
    } elseif {$memory_input && [$other isOutputSignal] && ![$master isBlock]} {
      set kind driver
    } else {
      continue
    }
    lassign [[$other getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} continue
    if {$kind eq "diode"} {
      return diode
    }
    set found driver
  }
  return $found
}

# Where a new diode goes before legalization: beside a standard cell's pin, or just outside the macro edge nearest
# to a memory pin
proc macro_diodes::site {iterm} {
  set inst [$iterm getInst]
  lassign [center $iterm] x y
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set step [ord::microns_to_dbu 1]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 4 * $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2 * $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - sx sy
  set sx [expr {min(max($sx, [$core xMin]), [$core xMax] - 2 * $step)}]
  set sy [expr {min(max($sy, [$core yMin]), [$core yMax] - 4 * $step)}]
  return [list $sx $sy]
}

# Adds the missing diodes, placed but not legalized; returns their number. tag keeps the names of calls apart.
proc macro_diodes::add {tag} {
  variable diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  if {$master eq "NULL"} {
    utl::error FLW 905 "No master $diode for the memories' antenna diodes."
  }
  set added 0
  set drivers 0
  set pins 0
  set gates 0
  set index 0
  foreach entry [wanted] {
    lassign $entry iterm distance
    set by [protected $iterm $distance]
    if {$by eq "driver"} {
      incr drivers
    }
    if {$by ne ""} continue
    while {[$block findInst macro_diode_${tag}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master macro_diode_${tag}_$index]
    if {$inst eq "NULL"} {
      utl::error FLW 908 "Memory antenna diode macro_diode_${tag}_$index not created."
    }
    lassign [site $iterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    incr added
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr pins
    } else {
      incr gates
    }
  }
  utl::info FLW 906 "Memory antenna diodes ($tag): $added added, $pins at memory inputs, $gates at gates that\
    memories drive; $drivers memory inputs protected by their drivers."
  return $added
}

# Number of memory inputs and memory-driven gates with neither a diode nor (for a memory input) a driver beside them
proc macro_diodes::missing {} {
  set count 0
  foreach entry [wanted] {
    lassign $entry iterm distance
    if {[protected $iterm $distance] eq ""} {
      incr count
    }
  }
  return $count
}
