# Supply connections
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 910 "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]."
}

# Grid continuity
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
