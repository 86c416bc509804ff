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
