# Rows stop at each macro's halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows stop at the keep-out too, so neither cells nor rails reach it
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMin] + $keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
