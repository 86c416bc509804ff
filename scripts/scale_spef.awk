# Wire capacitance times factor: awk -v factor=1.12 -f scripts/scale_spef.awk IN > OUT
# Total and coupling capacitances scale alike, resistances stay, as in flow/route_eco.tcl.
/^\*D_NET/ { $3 = sprintf("%.6g", $3 * factor); print; next }
/^\*CAP/ { capacitance = 1; print; next }
/^\*(RES|END|CONN)/ { capacitance = 0 }
capacitance && NF >= 3 { $NF = sprintf("%.6g", $NF * factor) }
{ print }
