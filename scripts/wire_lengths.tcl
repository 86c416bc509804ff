# Routed length of every signal net by layer, and its cut count: make layer-cap-fit
# Environment: WIRE_ODB (a routed database), WIRE_OUT (one line a net: name, cuts, Metal1 to Metal5 in dbu)
read_db $::env(WIRE_ODB)
set block [ord::get_db_block]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set out [open $::env(WIRE_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set cuts 0
  set lengths [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr cuts
    }
  }
  set line [list [$net getName] $cuts]
  foreach layer $layers {
    lappend line [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
  }
  puts $out [join $line " "]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 960 "No routed signal net in $::env(WIRE_ODB)."
}
puts "wire_lengths: $count routed nets"
