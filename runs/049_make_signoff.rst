Run 049: make signoff of the cadence lock change, restarted in its ECO
======================================================================

``make signoff`` on a clean clone of c106e72 (the cadence lock's floors of 2 and 3 matches), 8 flow threads,
started 13:30 UTC. The clone was brought to b382899 during placement and routing, so that its ECO ran with
the changes below, and was stopped at 16:08 in the first round's detailed route, moved to a7c217a and
restarted from the ECO.

Flow up to the routed database
------------------------------

The RTL change moves synthesis by a few cells (110,452 cells, 51,265 logic cells without buffers and ties,
against 110,409 and 51,250 in run 048), and placement and the tree differ from run 046's. The tree step
ended at +0.045 ns of setup on placement parasitics, global routing had no overflow, its slew repair found
881 slews over 0.75 ns, and detailed routing took 50 minutes to 0 violations. Extracted as the ECO extracts
it::

  Routed, corner slow: setup WNS -0.559 ns, TNS -1.197 ns, hold WNS -0.042 ns, TNS -0.149 ns
  Routed, corner fast timed alone: hold WNS -0.067 ns, TNS -0.527 ns
  Routed: core clock registers 0.703 ns apart
  Routed: memory clocks at most -0.223 ns from their registers
  Routed: 6 pins over their slew or capacitance limit
    _165778_/B1: slew 2.57217 against 2.50740
    _163779_/B: slew 2.51312 against 2.50740
    _161602_/B: slew 2.51310 against 2.50740
    place32135/X: capacitance 0.39814 against 0.30000
    u_prev_band.g_bank[1].u_sram.u_macro/B_DOUT[20]: capacitance 0.06819 against 0.06400
    fanout39516/X: capacitance 0.30199 against 0.30000

Limit pins
----------

Run 048's revision A failed sign-off on one SRAM output (64.95 fF against 64 fF) that OpenSTA's violation
count and its ``-violators`` report leave out, although its verbose report marks it violated. From d039c0b
the ECO reads the verbose report of the 400 worst pins of each check and compares each load with the limit
that it prints. On run 048's filled database the check gives exactly that pin at no margin, and at 10% two
SRAM outputs and three buffers; repair_design, the upsizing and a buffer beside each SRAM output then left
none, with 1.5 ns of setup slack on the SRAM path. On this run's routed database it finds the six pins
above, which the old count would have called clean.

Moved clock nets without wire
-----------------------------

The first attempt's first round estimated, after its repair::

  Round 1, estimated after repair, corner slow: setup WNS 0.313 ns, TNS 0.000 ns, hold WNS 0.227 ns, TNS 0.000 ns
  Round 1, estimated after repair: core clock registers 0.544 ns apart
  Round 1, estimated after repair: memory clocks at most +0.215 ns from their registers

The register moves had been predicted to bring the spread under 0.44 ns. The ECO stage alone on the routed
database, stopped after the clock moves, showed why. The clock nets whose pins move are left out of the
extraction that is read again after the moves, so that they keep their placement estimate, but read_spef
drops the parasitics of every net that its file leaves out, and those nets were timed with no wire at all
(``report_net``: 0 fF of wire on clknet_0_clk, which a buffer 400 um away had moved onto). The earliest
register, behind such a net, moved 0.2 ns early, and the spread with it. From a7c217a the estimator writes
its SPEF for each corner and the moved nets' sections replace their old ones in the copy of the extraction.
The same stage then gives:

+---------------------------------------+---------------------------+---------------------------+
| After the first round's clock moves   | Moved nets without wire   | Moved nets estimated      |
|                                       | (b382899)                 | (a7c217a)                 |
+=======================================+===========================+===========================+
| Wire on clknet_0_clk, slow            | 0 fF                      | 48.3 fF                   |
+---------------------------------------+---------------------------+---------------------------+
| Earliest register (line_clk leaf)     | 2.076 ns                  | 2.286 ns (2.278 routed)   |
+---------------------------------------+---------------------------+---------------------------+
| Register spread                       | 0.544 ns                  | 0.482 ns                  |
+---------------------------------------+---------------------------+---------------------------+
| Memory clocks                         | not read                  | +0.243 ns                 |
+---------------------------------------+---------------------------+---------------------------+

The same fault had been in every ECO round since 960b1b9 (run 046), and it would explain why the moves'
estimates and extractions differed in run 048 (spread 0.413 and 0.507 ns, memory clocks -0.248 and -0.346
ns), though that was not checked net by net.

Other ECO changes in this run
-----------------------------

* The setup repair holds the argmin's pass and best registers to 0.4 ns more uncertainty, for revision B's
  tie-break (run 048: -0.055 ns at best_sad[9] in revision B).
* Hold repair keeps 0.1 ns, since run 048's first round went from +0.052 ns estimated to -0.026 ns
  extracted at the fast corner.
* Revision B's ECO takes every net that a spare reads where its buffer tree has room under the fanout
  limit, and moves lock's scan data load behind two spare inverters where lock is full. On run 048's
  database no touched net then has more than 8 loads, and the sticky bit takes 14 gates.

The restarted ECO
-----------------

The restart at a7c217a took one round, 1 hour 41 minutes with one antenna pass. The round's own estimate
and its extraction agree on the clocks within 0.07 ns, where run 048's first round differed by 0.1 ns::

  Round 1, estimated after repair, corner slow: setup WNS 0.291 ns, TNS 0.000 ns, hold WNS 0.216 ns, TNS 0.000 ns
  Round 1, estimated after repair: core clock registers 0.482 ns apart
  Round 1, estimated after repair: memory clocks at most +0.243 ns from their registers
  [INFO FLW-0951] Round 1: 491 new or resized cells, 1031 nets routed again.
  Round 1, extracted, corner slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.261 ns, TNS 0.000 ns
  Round 1, extracted, corner fast timed alone: hold WNS 0.053 ns, TNS 0.000 ns
  Round 1, extracted: core clock registers 0.472 ns apart
  Round 1, extracted: memory clocks at most +0.176 ns from their registers
  Round 1, extracted: 0 pins over their slew or capacitance limit

+------------------------------+---------------+---------------+---------------+
| Figure (ECO's extraction)    | Routed        | Round 1,      | Round 1,      |
|                              |               | estimated     | extracted     |
+==============================+===============+===============+===============+
| Setup WNS, slow              | -0.559 ns     | +0.291 ns     | +0.062 ns     |
+------------------------------+---------------+---------------+---------------+
| Hold WNS, fast (timed alone) | -0.067 ns     | +0.100 ns     | +0.053 ns     |
+------------------------------+---------------+---------------+---------------+
| Register spread              | 0.703 ns      | 0.482 ns      | 0.472 ns      |
+------------------------------+---------------+---------------+---------------+
| Memory clocks                | -0.223 ns     | +0.243 ns     | +0.176 ns     |
+------------------------------+---------------+---------------+---------------+
| Pins over a limit            | 6             | 0             | 0             |
+------------------------------+---------------+---------------+---------------+

Every figure passes, so no second round ran. Setup lost 0.23 ns in the reroute, against the 0.3 ns that the
repair keeps for it; the worst endpoints are the argmin's stage SADs from the SAD columns (+0.06 to
+0.24 ns). The round changed 491 cells, seven times as many as run 048's first round: the setup repair,
with the argmin's reserve, added 52 buffers and sized 68 cells, and the hold repair, at its new margin of
0.1 ns, added 68 buffers.

Revision B
----------

Revision B's ECO stopped 34 seconds in, before any edit, on the new netlist's STATUS decode::

  [ERROR FLW-0982] The STATUS address decode ends in sg13g2_nand2_1, expected an inverter.

The inverted decode into the NOR3 of status_read comes from a NAND2 here, where earlier netlists had an
inverter. From 146901a a spare NOR2 inverts it where no inverter gives the decode. The ECO stage alone on
this run's revision A database, stopped before routing, then runs through the sticky bit's edits and stops
in the tie-break::

  [INFO FLW-0986] Cadence break pulse from spare_group3, 30.0 um from the lock register.
  [INFO FLW-0997] Sticky flag from spare_group26, 106.7 um from the status flags.
  [ERROR FLW-0914] 0 inverters on u_search_engine.u_argmin.stage_sad\[0\]\[28\], expected one.

Synthesis built the bit 0 terms of the argmin's compares differently for this RTL (stage_sad[0][28] feeds
two NAND2 and a NAND3, with no inverter), so the tie-break's map of those terms no longer applies and must
be worked out again for this netlist. Revision B was not built, and its sign-off, comparisons, bench runs
and hand-off did not run.

Status
------

The flow went on to fill and GDS at 17:52 UTC, and revision A's sign-off started at about 18:05. When this
record was written, 13 of its classes had passed, drc was open on the TopMetal2 'tool:' row alone, and
the rest were still running::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  crossings    6 of 6 items passed, 179 s
  PASS  placement    3 of 3 items passed, 651 s
  PASS  antenna      1 of 1 items passed, 667 s
  PASS  equiv        6 of 6 items passed, 670 s
  PASS  parasitics   3 of 3 items passed, 882 s
  PASS  electrical   19 of 19 items passed, 956 s
  PASS  slack        36 of 36 items passed, 964 s
  PASS  corners      12 of 12 items passed, 977 s
  PASS  grid         7 of 7 items passed, 3018 s
  PASS  power        4 of 4 items passed, 3108 s
  OPEN  drc          3 of 4 items passed, 3673 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]

Sign-off's setup slack at the slow corner is +0.062 ns, the ECO's own figure, on the same stage SAD endpoint,
and its hold slack +0.053 ns at the fast corner. The electrical class, which run 048 failed on an SRAM
output, passes. Its other classes (bench, gatesim, coverage, mutants, rtl, ir, routing, macros, lvs,
clocks, sdc and the rest) and the project's own checks (clock-skew, scan-shift, xcheck, floorplan-final,
idle buffers, revb-gatesim-fault) are not recorded.
