# Die, fill keep-outs and macro outlines of a routed database, in um, for scripts/fill_gds.py
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set out [open $::env(FILL_ZONES) w]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

puts $out "die [microns [$block getDieArea]]"

# Keep-outs
# The floorplan blocks fill on each routing layer, and a hard placement blockage keeps the base layers free.
foreach obstruction [$block getObstructions] {
  if {[$obstruction isFillObstruction]} {
    set box [$obstruction getBBox]
    puts $out "nofill [[$box getTechLayer] getName] [microns $box]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    puts $out "nofill base [microns [$blockage getBBox]]"
  }
}

# Macros with the layers that their abstracts block
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  puts $out "macro [$inst getName] [$master getName] [microns [$inst getBBox]] $layers"
  incr macros
}
close $out
utl::info FLW 962 "Fill zones of $macros macros written to $::env(FILL_ZONES)."
