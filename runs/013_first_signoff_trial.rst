First sign-off trial and the routed-database ECO
================================================

The sign-off command ran on run 011's routed database (``signoff run signoff/ivtc.toml -D
results=build/flow-route/... --only logic,timing,layout,decks``, 6 cores, at commit 4ac108a plus the
``results`` variable). It was the first time that sign-off read a routed layout of the block, and it
decided three changes.

Findings
--------

The netlist readers stopped on the spare groups' tie nets, which had the same names as their tie cells::

    ERROR: Cannot add cell `\spare_group0_tiehigh_0' because a signal with the same name was already created

so equivalence, structure, crossings, gate simulation, power and IR drop did not run, and the parasitics
check found 665 nets with no or partial parasitics. flow/spares.tcl now names each tie net apart from its
cell.

Timing on sign-off's own extraction was worse than the flow's final report, because sign-off times the slow
corner with 12% more wire capacitance and the fast corner with 12% less than the kit's nominal rules:

+------------------------------+----------------------+--------------------------------+
| Figure (run 011)             | Flow's final report  | Sign-off                       |
+==============================+======================+================================+
| Setup WNS, slow corner       | -1.33 ns             | -2.176 ns, 44 endpoints        |
+------------------------------+----------------------+--------------------------------+
| Hold WNS, slow / typ / fast  | -0.22 ns (slow)      | -0.284 / -0.112 / -0.079 ns    |
+------------------------------+----------------------+--------------------------------+
| Slew violations, slow corner | 22                   | 69 pins, up to 2.0 ns on A_CLK |
+------------------------------+----------------------+--------------------------------+

The kit's density deck (which the locked limits turn on) found every layer under its minimum, because the
rows held narrow filler cells alone and no metal fill ran::

    Activ      Density % = 29.49%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 25.10%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 17.26%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  6.67%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.30%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Routing, antennas, placement, the grid, macros, corners and LVS passed (LVS in 18 minutes). The kit's extra
DRC rules had not finished after 50 minutes and were stopped, and ``[decks] extra_rules = false`` now leaves
them out, as a release of this size does.

Changes
-------

* flow/route_eco.tcl runs before fill on the routed database. It extracts the routed wires in a session of
  its own, scales the capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does, and
  repairs slew and capacitance (20% margin), setup (with the vector stage reserve) and hold. Only new and
  resized cells are legalized, and only their nets are routed again. Its first figures on run 011
  (setup -2.176 ns, TNS -12.858 ns, hold -0.284 and -0.079 ns) equal sign-off's.
* The ECO then fills the rows with decap and filler cells, widest first, before its own detailed route,
  and density fill runs on Metal1 to TopMetal1. A first try placed the decap cells before the stock
  detailed route (run 014, stopped), but the rows then had no room for antenna diodes.
* The outline is derived again from run 011's routed cell area, 1.240 mm2, at 53%: a core of 2,960.64 x
  2,113.02 um (run 013 onward).

On run 011's database, without the margins and the decap cells, the ECO resized 19 cells, added 16 buffers
and 53 hold buffers, routed 172 nets again in 28 minutes on 4 threads, and the result timed at setup
+0.128 ns and hold +0.056 (slow) and +0.045 ns (fast) on the same scaled extraction. 49 slew violations
were left, eight of them the memory write clocks that run 012 had already moved.
