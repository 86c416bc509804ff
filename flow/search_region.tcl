# SAD array and argmin in the main corridor
# The argmin's first levels reduce the 33 pass results in one cycle, so the tree can span no more than a few
# hundred microns. Left alone, the placer fills the SAD band with the window fetch and spreads the 33 columns
# over 1,300 x 650 um of the main corridor, the back band and the ref2 and ref3 row, and the tree's nets then
# detour around the macros on Metal5. The columns, the tree with its stage and best registers, and the vector
# stage are held in a region over the main corridor's north part, beside the SAD band and the window fetch's
# line registers, where every layer is free for routing.
set block [ord::get_db_block]
source [file join [file dirname [info script]] bands.tcl]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]}]
}

# Registers of the columns, the argmin and the vector stage
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_search_engine\.(u_sad_array\.|u_argmin\.|vector_[xy]\[)} $name] && [sequential $inst]} {
    lappend registers $inst
  }
}
if {[llength $registers] < 1000} {
  utl::error FLW 960 "Only [llength $registers] column, argmin and vector registers found."
}

# Their fan-in cones back to the previous registers
set members [dict create]
foreach register $registers {
  dict set members [$register getName] $register
}
set frontier $registers
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[sequential $source] || [dict exists $members [$source getName]]} continue
        if {[string match sg13g2_tie* [[$source getMaster] getName]]} continue
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Region over the main corridor from the top of the cur row to the ref0 and ref1 row
set core [$block getCoreArea]
lassign $main_corridor west east
set south [expr {$cur_row + $band_height}]
set x_low [expr {[$core xMin] + [ord::microns_to_dbu $west]}]
set x_high [expr {[$core xMin] + [ord::microns_to_dbu $east]}]
set y_low [expr {[$core yMin] + [ord::microns_to_dbu $south]}]
set y_high [expr {[$core yMin] + [ord::microns_to_dbu $ref_north_row]}]
set region [odb::dbRegion_create $block search_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region search_group]
set area 0
foreach inst [dict values $members] {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set box_area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
utl::info FLW 961 [format "Search region %.0f to %.0f um by %.0f to %.0f um: %d registers, %d cells, %.1f%% of its area." \
  [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high] \
  [llength $registers] [dict size $members] [expr {100.0 * $area / $box_area}]]
