# Instance list of two databases, which must be the same: make revb-instances
# Environment: INSTANCES_BASE, INSTANCES_ECO (databases), INSTANCES_REPORT (optional copy of the output)
set lines {}
set shown 0
proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

# The first 50 differences are listed, and all are counted
proc difference {text} {
  global shown
  if {[incr shown] <= 50} {
    say $text
  }
}

proc instance_table {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  set table [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    lassign [$inst getLocation] x y
    dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

set base [instance_table $::env(INSTANCES_BASE)]
set eco [instance_table $::env(INSTANCES_ECO)]
say "instances: [dict size $base] in $::env(INSTANCES_BASE), [dict size $eco] in $::env(INSTANCES_ECO)"

# Differences, field by field
set fields {master x y orient status}
set removed 0
set added 0
set changed 0
dict for {name row} $base {
  if {![dict exists $eco $name]} {
    difference "removed  $name ([lindex $row 0])"
    incr removed
    continue
  }
  set other [dict get $eco $name]
  set notes {}
  foreach field $fields before $row after $other {
    if {$before ne $after} {
      lappend notes "$field $before -> $after"
    }
  }
  if {[llength $notes]} {
    difference "changed  $name: [join $notes {, }]"
    incr changed
  }
}
dict for {name row} $eco {
  if {![dict exists $base $name]} {
    difference "added    $name ([lindex $row 0])"
    incr added
  }
}

set total [expr {$removed + $added + $changed}]
set verdict [expr {$total == 0 ? "PASS" : "FAIL"}]
say "compare_instances: $verdict, $removed removed, $added added, $changed changed (master, location, orientation or status)"
if {[info exists ::env(INSTANCES_REPORT)]} {
  set out [open $::env(INSTANCES_REPORT) w]
  puts $out [join $lines "\n"]
  close $out
}
if {$total} {
  exit 1
}
