# Memory clock pins
# The tree builder puts macro clock pins on a tree of their own and balances it only coarsely against the
# registers'. The memories' pins on clk come off the net here, and flow/cts.tcl hangs each on a register leaf
# beside it once the tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    lappend ::memory_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::memory_clock_pins] memory clock pins off the clock port net until the tree is built."

# Memory write clock gates
# A write clock gate drives its memory's clock pin alone, and the tree builder leaves a net with one sink
# unbuffered (CTS-0041). Each gate moves beside its memory's pin edge, so that its weak output drives no long
# wire and the tree brings the clock to it there.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 5}]]
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set pin [[lindex $loads 0] getBBox]
  set memory [[[lindex $loads 0] getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] - [$memory yMin] < [$memory yMax] - [$pin yMax]} {
    set y [expr {[$memory yMin] - $clearance}]
  } else {
    set y [expr {[$memory yMax] + $clearance}]
  }
  $gate setLocation $x $y
  utl::info FLW 943 "[$gate getName] moved beside [[[lindex $loads 0] getInst] getName]."
}
