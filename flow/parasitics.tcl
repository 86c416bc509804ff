# Wire and via parasitics for every stage's estimates, by corner
# Resistance per micron is the platform's. Capacitance per micron on Metal2 to Metal5 is fitted to the kit's
# extraction of a routed database of this block by make layer-cap-fit (run 019's final database against its
# sign-off extraction at the typical corner, runs/021_make_signoff.rst): the platform's values, which the flow
# used up to run 021, give Metal5 0.086 fF/um where this layout extracts 0.179, since Metal5 here runs mostly
# over the macros' own metal, and nets with over 300 um of Metal5 extracted 1.54 times their estimate. Sign-off
# extracts with the kit's rules and then scales wire capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, so the estimates carry the same spread. Sign-off also gives every cut the technology LEF's 20 ohms,
# where the platform's estimates use 2, and a long net through the corridors has dozens of cuts.
set layer_values {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.128E-04
  Metal3 1.54329E-03 1.455E-04
  Metal4 6.31424E-04 1.449E-04
  Metal5 6.84051E-04 1.786E-04
}
set wire_values {
  signal 2.07259E-03 1.73072E-04
  clock 2.48603E-03 1.44812E-04
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {kind resistance capacitance} $wire_values {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Cuts, in kilohms
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-2
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
