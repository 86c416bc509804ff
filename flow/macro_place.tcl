set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

# Macro places in core coordinates: x, y of the lower-left corner and orientation
# R0 macros face their pins south and MX macros north, towards the band that they serve.
set places {
  ref0  {0    1667 R0}  ref1  {826 1667 R0}  rec0 {1855 1550 R0}
  ref2  {0    1087 MX}  ref3  {826 1087 MX}  rec1 {1855 1080 MX}
  cur0  {0     800 R0}  cur1  {826  800 R0}  prev3 {1855 800 R0}
  prev0 {0     360 MX}  prev1 {826  360 MX}  prev2 {1855 360 MX}
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_(ref|prev|cur)_band\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank] &&
      ![regexp {^u_(rec)ord_store\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank]} {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
  lassign [dict get $places $band$bank] x y orientation
  set x [expr {[$core xMin] + round([ord::microns_to_dbu $x] / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round([ord::microns_to_dbu $y] / double($row_height)) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "Placed $band$bank ($name) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation."
  incr placed
}

if {$placed != [dict size $places]} {
  utl::error FLW 903 "Placed $placed macros, the floorplan has [dict size $places]."
}
