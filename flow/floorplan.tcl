set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Fuse-bank keep-out
# The chip's fuse bank owns the south-east die corner, so the keep-out is measured from the die edge, not the core.
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMin] + $keepout}]
set blockage [odb::dbBlockage_create $block $keepout_x [$die yMin] [$die xMax] $keepout_y]
$blockage setMaxDensity 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $keepout_x [$die yMin] [$die xMax] $keepout_y
  set fill_blockage [odb::dbObstruction_create $block $layer $keepout_x [$die yMin] [$die xMax] $keepout_y]
  $fill_blockage setFillObstruction
}

# Pins
# Buses keep their bit order along the edge, so the neighbours' pins line up.
proc place_side {patterns side from to} {
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set layer [expr {$side in {north south} ? "Metal2" : "Metal3"}]
  set size [expr {$side in {north south} ? {0.2 0.8} : {0.8 0.2}}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      north { set location [list $position $height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

source [file join [file dirname [info script]] bands.tcl]

# Current field on the west edge of the residual band
lassign $residual_band south north
place_side {cur_*} west [expr {$core_y + $south + 5}] [expr {$core_y + $north - 5}]

# DMA streams at the north ends of the two corridors
lassign $corridor west east
place_side {ref_*} north [expr {$core_x + $west + 6}] [expr {$core_x + $east - 6}]
lassign $main_corridor west east
place_side {prev_*} north [expr {$core_x + $west + 13}] [expr {$core_x + $east - 13}]

# Records and decisions on the east edge of the record band
lassign $record_band south north
set middle [expr {($south + $north) / 2}]
place_side {rec_*} east [expr {$core_y + $middle + 1}] [expr {$core_y + $north - 2}]
place_side {dec_*} east [expr {$core_y + $south + 2}] [expr {$core_y + $middle - 1}]

# Register port under the register bridge in column A
place_side {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} south [expr {$core_x + 15}] [expr {$core_x + $band_width - 15}]

# Test ports at the foot of the west corridor
lassign $corridor west east
place_side {scan_en test_mode scan_in* scan_out*} south [expr {$core_x + $west + 6}] [expr {$core_x + $east - 6}]

# Clocks and resets at the foot of the main corridor, where the tree's trunk starts
lassign $main_corridor west east
set middle [expr {($west + $east) / 2}]
place_side {rst_n clk reg_clk reg_rst_n} south [expr {$core_x + $middle - 45}] [expr {$core_x + $middle + 45}]
