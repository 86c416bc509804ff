Run 022: revision B's ECO on run 019's final database
=====================================================

``make revb-eco`` of commit fc8831d ran on run 019's final database (REVB_BASE set to run 019's results,
REVB_WORK_HOME to a separate work folder, 6 threads), followed by ``make revb-instances``,
``make revb-timing`` and ``make revb-xor`` on the unfilled GDS files (6_final.gds; run 019 has no fill stage).
Run 019's database is not signed off, so this run shows the ECO on a final database, not revision B's
sign-off.

+-----------------------------------+----------------------------------------------------------+
| Point                             | Figure                                                   |
+===================================+==========================================================+
| Tie-break                         | 27 spare cells (14 xnor2_1, 6 and4_1, 4 and2_1, 1 inv_1, |
|                                   | 2 or2_1) and 17 existing cells with new inputs: 44 gates |
|                                   | against 30, FAIL                                         |
+-----------------------------------+----------------------------------------------------------+
| Sticky cadence break              | 8 spare cells of spare_group29, 67.0 um from the status  |
|                                   | flags (2 sdfrbpq_1, 1 mux2_1, 2 inv_1, 1 a21oi_1,        |
|                                   | 1 nand2_1, 1 and4_1) and 1 existing cell: 9 gates, PASS  |
+-----------------------------------+----------------------------------------------------------+
| Nets routed again                 | 89; detailed route 36 minutes at 6 threads               |
+-----------------------------------+----------------------------------------------------------+
| Antennas                          | 2 nets over the rule after the route (lock and           |
|                                   | best_column[2]); a metal-only ECO can add no diode       |
+-----------------------------------+----------------------------------------------------------+
| Instance list (make               | PASS: 307,260 instances in both, 0 removed, 0 added, 0   |
| revb-instances)                   | changed in master, location, orientation or status       |
+-----------------------------------+----------------------------------------------------------+
| Vector stage setup slack, slow    | revision A +4.155 ns, revision B +4.044 ns (-0.111 ns    |
| corner, extracted (make           | for the tie-break); design WNS -0.933 ns in both, run    |
| revb-timing)                      | 019's miss, which revision B does not touch              |
+-----------------------------------+----------------------------------------------------------+

make revb-xor on the two unfilled GDS files passes: the 10 layers below Metal1 (Activ, GatPoly, contacts,
wells, the macros' own layers and the boundaries among them) are identical, and 13 routing, via and metal fill
layers differ (Metal3 1,443 um2, Metal4 2,205 um2 and Metal4 fill 3,947 um2 of XOR area among them). The same
report shows 59,114 TopMetal2 fill shapes (134/22) in both GDS files. flow/fill.json names no TopMetal2 and
the memories' GDS holds none, so they come from another step of the flow's GDS build that is not yet traced;
the specification leaves TopMetal2 to the chip, so this is an open fault of the GDS of both revisions.

The tie-break keeps failing its limit by design of the mapping: the 14-bit equality with the center's pass
result takes 19 gates, the inverted tie 1, and each of the seven forced offset bits a spare gate plus the
existing adder gates that its register output drives (17 in all), so no mapping of this netlist onto the
cluster comes under 33. The row revb_tie_break in signoff/pending holds it. The two antenna violations need
either spare diodes placed with revision A or a route that changes layer near the gate; neither is in place.
