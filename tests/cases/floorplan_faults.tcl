# A placed database with two floorplan faults, a broken scan chain and fill on the chip's layer, for the check to
# catch
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ref2 turned R180, pins away from the search engine
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "u_ref_band.g_bank\[2\].u_sram.u_macro"} {
    $inst setPlacementStatus PLACED
    set location [$inst getLocation]
    $inst setOrient R180
    $inst setLocation {*}$location
  }
}

# cur_tdata[0] moved to the north edge
place_pin -pin_name {cur_tdata[0]} -layer Metal2 -location [list 400 [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
  -pin_size {0.2 0.8} -force_to_die_boundary

# Chain 3 cut at its first flop, whose scan data goes back to its own D
set net [[$block findBTerm {scan_in[3]}] getNet]
set first NULL
while {$first eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$first eq "NULL" && $next eq "NULL"} {
    error "scan_in\[3\] reaches no scan flop"
  }
  set net $next
}
set scan_data [$first findITerm SCD]
$scan_data disconnect
$scan_data connect [[$first findITerm D] getNet]

# A fill shape on TopMetal2, which belongs to the chip
set die [$block getDieArea]
odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer TopMetal2] \
  [expr {[$die xMin] + 100000}] [expr {[$die yMax] - 200000}] [expr {[$die xMin] + 105000}] [expr {[$die yMax] - 190000}]

write_db $::env(FAULTY_ODB)
