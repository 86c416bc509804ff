Run 050: make signoff of the present RTL, both revisions
========================================================

``make signoff`` on a clean clone of 6358a5d (the RTL of c106e72, the cadence lock's floors), 8 flow
threads, started 06:19 UTC. The clone was brought to 56d4970 during placement and routing, so that the
routed-database ECO ran with 1.3 ns of setup reserve on the argmin's pass and best registers (643f00c) and
revision B's ECO with the tie-break map of run 051 (b4bf0dc and 56d4970). Neither change touches a stage
before the ECO, and the make recipe itself stayed 6358a5d's, which runs revision B's steps one after the
other.

Flow up to the routed database
------------------------------

Synthesis, placement, the tree, global and detailed routing repeat run 049 exactly (110,452 cells, 51,265
logic cells without buffers and ties; +0.045 ns after the tree; detailed routing in 50 minutes to 0
violations). The routed database reads as run 049's did::

  Routed, corner slow: setup WNS -0.559 ns, TNS -1.197 ns, hold WNS -0.042 ns, TNS -0.149 ns
  Routed, corner fast timed alone: hold WNS -0.067 ns, TNS -0.527 ns
  Routed: core clock registers 0.703 ns apart
  Routed: memory clocks at most -0.223 ns from their registers
  Routed: 6 pins over their slew or capacitance limit

ECO
---

One round, 1 hour 51 minutes with one antenna pass (08:37 to 10:28)::

  Round 1, estimated after repair, corner slow: setup WNS 0.266 ns, TNS 0.000 ns, hold WNS 0.216 ns, TNS 0.000 ns
  Round 1, estimated after repair: core clock registers 0.482 ns apart
  Round 1, estimated after repair: memory clocks at most +0.243 ns from their registers
  [INFO FLW-0951] Round 1: 492 new or resized cells, 1031 nets routed again.
  Round 1, extracted, corner slow: setup WNS 0.126 ns, TNS 0.000 ns, hold WNS 0.258 ns, TNS 0.000 ns
  Round 1, extracted, corner fast timed alone: hold WNS 0.055 ns, TNS 0.000 ns
  Round 1, extracted: core clock registers 0.475 ns apart
  Round 1, extracted: memory clocks at most +0.181 ns from their registers
  Round 1, extracted: 0 pins over their slew or capacitance limit

The setup repair, with 1.3 ns held on the argmin's pass and best registers, sized 68 cells and added 53
buffers, and ended with best_sad[11] and the stage SADs as its worst endpoints under that reserve; the
hold repair added 68 buffers. Every figure passes, so no second round ran.

Revision A's sign-off
---------------------

The flow reached GDS at 10:55 UTC (flow-to-gds 16,637 s), the fill stage took 210 s, and the feed points
equal the committed ones. Revision A's sign-off (``signoff run signoff/ivtc.toml -j 8 --record``) started
at about 10:59. When this record was written (12:08), 16 classes had passed and the
rest (drc, lvs, ir, power, routing, macros, bench, gatesim, coverage, mutants, rtl) were still running::

  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  antenna      1 of 1 items passed, 186 s
  PASS  crossings    6 of 6 items passed, 214 s
  PASS  equiv        6 of 6 items passed, 1055 s
  PASS  placement    3 of 3 items passed, 1166 s
  PASS  grid         7 of 7 items passed, 1266 s
  PASS  parasitics   3 of 3 items passed, 1523 s
  PASS  electrical   19 of 19 items passed, 1526 s
  PASS  slack        36 of 36 items passed, 1538 s
  PASS  corners      12 of 12 items passed, 1556 s
  PASS  exceptions   3 of 3 items passed, 3260 s
  PASS  constrained  19 of 19 items passed, 3260 s
  PASS  clocks       16 of 16 items passed, 3260 s
  PASS  sdc          23 of 23 items passed, 3262 s

The project's checks (scan-shift, xcheck, floorplan-final, clock-skew, idle buffers, revb-gatesim-fault and
their fault cases) follow the sign-off in make signoff's first branch and had not started.

Its timing files give setup +0.126 ns at the slow corner (u_search_engine.u_argmin.stage_sad[0][15]) and
hold +0.055 ns at the fast corner (an SRAM data input), in both modes; shift mode keeps +3.866 ns of setup.
The argmin's best_sad endpoints keep +1.602 ns (best_sad[11]), the reserve that revision B's tie-break is
to use.

Revision B
----------

Revision B's ECO (``make revb-eco``, 6 threads) started at 11:00 on revision A's final database and maps
both changes::

  [INFO FLW-0919] Tie-break compares: _125770_ (group select _046095_) and _126151_ (pass select _046293_).
  [INFO FLW-0928] Tie-break chain inputs: _125772_/B1 and _126153_/B1.
  [INFO FLW-0929] Pass select for the merge compare taken at _046293_, root _046293_.
  revb tie_break: 17 spare cells (2 nor2_1, 2 a21oi_1, 2 and4_1, 4 inv_1, 2 xnor2_1, 3 mux2_1, 2 nand2_1), 2 existing cells with new inputs, 19 gates, limit 30: PASS
  revb sticky_break: 12 spare cells (2 sdfrbpq_1, 2 xnor2_1, 2 nor2_1, 1 mux2_1, 2 inv_1, 1 a21oi_1, 1 nand2_1, 1 and4_1), 1 existing cells with new inputs, 13 gates, limit 30: PASS
  [INFO FLW-0987] 69 nets routed again.

The detailed route of the 69 nets ended its first pass with 145 violations and its last with 0, at 12:07.
OpenROAD's antenna check then reports one violation, which the script only warns of, since diodes would add
cells::

  [WARNING FLW-0988] Antenna violations after the revision B routing, see revb_antennas.log.
  Net: cadence_break, pin spare_group26_xnor2_1_6/A, Metal3: cumulative area ratio 223.80 against 200.00

cadence_break runs from the pulse flop in spare_group3, beside the lock register, to the sticky flag's XNOR2
in spare_group26, 106.7 um from the status flags. make revb-eco then went on through the fill, final report and GDS and
passed (5,542 s), and revision B's metal fill passed (176 s). revb-synth, its sign-off, revb-timing, the
comparisons, its bench runs and the hand-off had not run when this record was written (12:38).
