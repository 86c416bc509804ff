Run 053: the memories' diodes placed before the clock tree
==========================================================

The flow of 56a9617 from synthesis: the memories' antenna diodes go in during the detailed placement
stage, so that they are legalized before the clock tree is built; each memory clock pin gets its diode in
the tree stage once it hangs on a register leaf, which keeps room for both under the fanout limit of 8; and
a memory input whose standard-cell driver stands within 60 um counts as protected by that driver's
diffusion (flow/macro_diodes.tcl, flow/detail_place.tcl, flow/cts.tcl). 8 flow threads.

This run is not a ``make signoff``. It ran ``make global-route`` (14:40 to 15:21 UTC) and then ``make gds``
in a copy of the work tree at 56a9617 (the same files, not a git clone), whose build folder held run 052's
results; ORFS found them out of date and ran every stage again from synthesis. It answers whether the
change mends run 052's three failing project checks at the stages that cause them. The sign-off of this
flow needs ``make signoff`` on a clean clone, which was not run.

Diodes
------

::

  [INFO FLW-0906] Memory antenna diodes (dpl): 949 added, 553 at memory inputs, 396 at gates that memories drive; 3062 memory inputs protected by their drivers.
  [INFO FLW-0906] Memory antenna diodes (cts): 87 added, 70 at memory inputs, 17 at gates that memories drive; 3077 memory inputs protected by their drivers.
  [INFO FLW-0906] Memory antenna diodes (grt): 8 added, 7 at memory inputs, 1 at gates that memories drive; 3057 memory inputs protected by their drivers.
  [INFO FLW-0906] Memory antenna diodes (grtpost): 15 added, 11 at memory inputs, 4 at gates that memories drive; 3125 memory inputs protected by their drivers.
  [INFO FLW-0906] Memory antenna diodes (eco1): 5 added, 4 at memory inputs, 1 at gates that memories drive; 3116 memory inputs protected by their drivers.

1,064 diodes in all, against 4,073 in run 052. On run 052's tree-stage database, 2,848 of the 3,692
memory inputs were driven by tie cells, 2,840 of them from 20 to 60 um away (the cells stand outside the
macros' halo), and those ties now protect their inputs. The tree stage's pass adds the read clock pins'
diodes and those of the nets that the stage's repairs changed.

Utilization and clock leaves
----------------------------

``scripts/check_floorplan.tcl`` on the stage databases (core less the keep-out, macros included; run 052 in
brackets)::

  3_place.odb     51.4%
  4_cts.odb       53.5%  (53.4%)
  5_1_grt.odb     53.8%  (54.0%)
  5_2_route.odb   53.8%  (54.1%), cells 1,284,544 um2

Run 052 grew by 0.1 points from global route to its final database (54.1%). On 5_2_route.odb the check's
supply_connections item lists 120 supply pins of the detailed router's antenna diodes (ANTENNA_*), which the
ECO's global_connect joins later; the other items pass. On 3_place.odb every item passes, and
``signoff run --early`` on it passes exceptions, constrained and sdc. No clock net of the global route
database has more than 8 loads, diodes counted; each read clock pin's leaf has at most 8 with the pin and its
diode (or, where the leaf buffer stands within 60 um, the pin alone).

Routing and ECO
---------------

The global route ended with no overflow. Detailed routing took 27 minutes (the stage) to 0 violations. The
routed database, before the ECO, reads::

  Routed, corner slow: setup WNS 0.156 ns, TNS 0.000 ns, hold WNS 0.004 ns, TNS 0.000 ns
  Routed, corner fast: setup WNS 2.775 ns, TNS 0.000 ns, hold WNS -0.138 ns, TNS -1.447 ns
  Routed: core clock registers 0.675 ns apart
  Routed: memory clocks at most -0.268 ns from their registers

against -0.281 ns of setup and a spread of 1.023 ns in run 052 (0.703 ns in run 050, which had no memory
diodes). The ECO's first round::

  Round 1, estimated after repair: core clock registers 0.474 ns apart
  Round 1, estimated after repair: memory clocks at most +0.094 ns from their registers
  [INFO FLW-0951] Round 1: 265 new or resized cells, 539 nets routed again.
  [INFO FLW-0953] Round 1: antenna pass 1 after detailed routing.
  Round 1, extracted, corner slow: setup WNS 0.164 ns, TNS 0.000 ns, hold WNS 0.313 ns, TNS 0.000 ns
  Round 1, extracted, corner fast timed alone: hold WNS 0.028 ns, TNS 0.000 ns
  Round 1, extracted: core clock registers 0.420 ns apart
  Round 1, extracted: memory clocks at most +0.096 ns from their registers
  Round 1, extracted: 0 nets over the fanout limit with antenna diodes among their loads
  Round 1, extracted: 0 pins over their slew or capacitance limit

The round's detailed route ended at 0 violations and OpenROAD's antenna check at 0 net violations after one
antenna pass; no memory input or memory-driven gate is left without protection (no FLW-0907). The ECO ended
after one round. On its database (5_3_fillcell.odb) ``scripts/check_floorplan.tcl`` passes every item:
utilization 53.8% (cells 1,288,253 um2), spares 2.65% of 78,363 instances, the farthest logic 131.4 um from a
group. Counting the input pins of every clock net on that database, none has more than 8, diodes included;
the memory clock pins that the ECO moved took their diodes on leaves with room. The fast corner's hold margin, +0.028 ns on the ECO's own extraction, is smaller than run 052's
+0.087 ns.

Not done at the end of the session
----------------------------------

The GDS stage was still running when the work landed. ``make check-floorplan-final``, ``make clock-skew``
and the other project checks on the final database, sign-off of either revision, revision B's ECO, the GDS
antenna check of the filled GDS and the hand-offs were not run on this flow. The register spread of 0.420 ns
is the ECO's extraction, not ``make clock-skew``'s (in run 052 the two read 0.562 and 0.552 ns).

The GDS antenna check on the routed database
--------------------------------------------

The routed database (5_2_route.odb, before the ECO and without fill), written as DEF in the results folder
and streamed with ORFS's def2stream.py and the flow's klayout.lyt, went through ``make antenna-gds
ANTENNA_LABEL=route053`` (4 threads, 17 minutes)::

  STANDS Ant.b u_search_engine.u_window_fetch.staging\[0\]\[185\]$_DFFE_PP_ (sg13g2_sdfrbpq_1; ...) at (1642.005, 1136.820): 201.5 on Metal4, worst 201.5 on Metal4
  STANDS Ant.b u_search_engine.u_window_fetch.staging\[0\]\[185\]$_DFFE_PP_ (sg13g2_sdfrbpq_1; ...) at (1642.890, 1135.220): 201.5 on Metal4, worst 201.5 on Metal4
  antenna_gds: PASS, 2 gates over the metal ratio limit of 200, 2 of them at most 220; 0 markers of other antenna rules

No memory pin is marked, among them the 3,125 inputs that their own drivers protect (FLW-0906, grtpost),
and no gate that a memory drives. The one gate over 200 is a window fetch staging register's input, at 201.5 on Metal4, within
the 220 that the strict deck is known to overstate by. The filled GDS after the ECO was not checked.
