source [file join [file dirname [info script]] bands.tcl]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

# Macro places: x, y of the lower-left corner and orientation
# R0 macros face their pins south and MX macros north, towards the band that they serve.
set places [dict create \
  ref0  [list $column_a $ref_north_row R0]  ref1 [list $column_b $ref_north_row R0] \
  ref2  [list $column_a $ref_south_row MX]  ref3 [list $column_b $ref_south_row MX] \
  cur0  [list $column_a $cur_row R0]        cur1 [list $column_b $cur_row R0] \
  prev0 [list $column_a $prev_row MX]       prev1 [list $column_b $prev_row MX] \
  prev2 [list $column_c $prev_row MX]       prev3 [list $column_c $cur_row R0] \
  rec0  [list $column_c $record_north_row R0] rec1 [list $column_c $record_south_row MX]]

# Places snap down onto the site and row grid, so that a macro flush with the north or east edge stays inside
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_(ref|prev|cur)_band\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank] &&
      ![regexp {^u_(rec)ord_store\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> band bank]} {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
  lassign [dict get $places $band$bank] x y orientation
  set x [expr {[$core xMin] + int(floor([ord::microns_to_dbu $x] / double($site_width))) * $site_width}]
  set y [expr {[$core yMin] + int(floor([ord::microns_to_dbu $y] / double($row_height))) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "Placed $band$bank ($name) at [ord::dbu_to_microns [expr {$x - [$core xMin]}]] [ord::dbu_to_microns [expr {$y - [$core yMin]}]] $orientation."
  incr placed
}

if {$placed != [dict size $places]} {
  utl::error FLW 903 "Placed $placed macros, the floorplan has [dict size $places]."
}

# Legality
# The flow places no macro after this, so every overlap, halo clash or stray into the keep-out is reported here.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]
set keepout_y [expr {[$die yMin] + [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 904 "Illegal macro [$inst getName]: outside the core."
  }
  if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
    utl::warn FLW 904 "Illegal macro [$inst getName]: inside the keep-out."
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$box xMax] + $halo > [$near xMin] &&
        [$box yMin] < [$near yMax] + $halo && [$box yMax] + $halo > [$near yMin]} {
      utl::warn FLW 904 "Illegal macro [$inst getName]: within the halo of [$other getName]."
    }
  }
}
