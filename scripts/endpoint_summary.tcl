# Failing setup endpoints at the slow corner in functional conditions,
# grouped by register: make endpoint-summary
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  regsub {(\[[0-9]+\])*\$.*} $pin {} register
  regsub {\[[0-9]+\]} $register {[*]} register
  if {![dict exists $groups $register]} {
    dict set groups $register [list $slack 0]
  }
  lassign [dict get $groups $register] worst count
  dict set groups $register [list [expr {min($worst, $slack)}] [incr count]]
}
set rows {}
dict for {register entry} $groups {
  lappend rows [list $register {*}$entry]
}
foreach row [lsort -real -index 1 $rows] {
  puts [format "%8.3f %6d  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
