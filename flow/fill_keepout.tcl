# Metal fill out of the keep-out
# density_fill does not read the keep-out's fill blockages, so its shapes there come out again, and the
# database is written once more.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]
set keepout_y [expr {[$die yMin] + [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]}]
set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 961 "$removed fill shapes taken out of the keep-out."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
