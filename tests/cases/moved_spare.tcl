# A copy of a database with one spare cell moved by two sites, for the instance comparison to catch
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_tiebreak_* [$inst getName]] && [$inst isPlaced]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no placed spare_tiebreak_* cell in $::env(CHECK_ODB)"
}
set status [$spare getPlacementStatus]
lassign [$spare getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 2 * $site_width}] $y
$spare setPlacementStatus $status
puts "moved_spare: [$spare getName] moved from ($x, $y) by [expr {2 * $site_width}] dbu"
write_db $::env(FAULTY_ODB)
