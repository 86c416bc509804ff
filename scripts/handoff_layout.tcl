# Netlists, raw abstract and nominal extraction of a routed database
# Environment: HANDOFF_ODB, HANDOFF_OUT (views), HANDOFF_WORK (intermediate files), HANDOFF_RCX_RULES
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_ODB)

# Netlists
# The plain netlist leaves out the cells without logic (fill, decap, taps, antenna diodes). The one with
# supply pins keeps every cell, for LVS at the top.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of ivtc.v: [lsort $physical]"
write_verilog -remove_cells $physical $out/ivtc.v
write_verilog -include_pwr_gnd $out/ivtc_pg.v

# Abstract
# handoff_lef.py replaces its obstructions
write_abstract_lef $work/ivtc_raw.lef

# Extraction
# As sign-off and the routed-database ECO extract: the kit's nominal rules with the technology LEF's cut
# resistances. The slow and fast files are scaled from this one.
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $work/ivtc_nominal.spef
if {![file exists $work/ivtc_nominal.spef] || [file size $work/ivtc_nominal.spef] == 0} {
  error "no parasitics written: is the database routed?"
}
