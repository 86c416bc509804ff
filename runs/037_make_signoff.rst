Run 037: make signoff of e7e0ea2, the release run
=================================================

``make signoff`` on a clean clone of e7e0ea2, 262 minutes in all, with no other run on the machine. It is
the first full run with the ECO's register moves of stranded clock leaves (1d04a03, tried in run 035) and
with the step ``make revb-gatesim-fault`` (38e2a1f, tried in run 036). The flow up to the routed database
is the same as in runs 032 and 034: 3_place.odb and 5_2_route.odb have the same SHA-1 as run 034's, so
the stage timing of run 035's record holds for this run up to the ECO.

+------------------------------------+---------------------------+---------------------------+
| Slow corner unless named           | Run 034 (3fff8d4)         | Run 037 (e7e0ea2)         |
+====================================+===========================+===========================+
| Revision A sign-off                | OPEN, 27 passed, drc open | OPEN, 27 passed, drc open |
|                                    | (TM2.c, 'tool:' row)      | (TM2.c, 'tool:' row)      |
+------------------------------------+---------------------------+---------------------------+
| Setup, hold (worst corner)         | +0.328 ns, +0.029 ns      | +0.332 ns, +0.030 ns      |
+------------------------------------+---------------------------+---------------------------+
| Shift mode setup, hold             | +3.283 ns, +0.029 ns      | +3.283 ns, +0.030 ns      |
+------------------------------------+---------------------------+---------------------------+
| Placed cells, power (typical)      | 78,272, 105.29 mW         | 78,261, 105.30 mW         |
+------------------------------------+---------------------------+---------------------------+
| Worst slew (SRAM A_DIN)            | 0.523 ns (0.595 ns)       | 0.523 ns (0.595 ns)       |
+------------------------------------+---------------------------+---------------------------+
| IR drop VDD, VSS                   | 0.198%, 0.145%            | 0.198%, 0.145%            |
+------------------------------------+---------------------------+---------------------------+
| make clock-skew: register spread   | 0.602 ns (fails)          | 0.450 ns (passes)         |
+------------------------------------+---------------------------+---------------------------+
| Insertion, registers               | 2.716 to 3.318 ns, mean   | 2.716 to 3.166 ns, mean   |
|                                    | 2.862 ns                  | 2.862 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Memory clocks, worst; fast spread  | +0.212 ns; 0.385 ns       | +0.215 ns; 0.327 ns       |
+------------------------------------+---------------------------+---------------------------+
| Revision B ECO gates               | tie-break 45, sticky 12   | tie-break 45, sticky 12   |
+------------------------------------+---------------------------+---------------------------+
| Revision B sign-off                | OPEN: drc alone (TM2.c),  | OPEN: drc alone (TM2.c),  |
|                                    | 28 passed                 | 28 passed                 |
+------------------------------------+---------------------------+---------------------------+
| Revision B equiv, rtl              | 8,503 of 8,503 and 8,519  | 8,503 of 8,503 and 8,519  |
|                                    | of 8,519 registers proved | of 8,519 registers proved |
+------------------------------------+---------------------------+---------------------------+
| Revision B setup, hold             | +0.275 ns, +0.029 ns      | +0.283 ns, +0.030 ns      |
+------------------------------------+---------------------------+---------------------------+
| Vector stage, revision A and B     | 4.998 ns, 4.105 ns        | 4.998 ns, 4.105 ns        |
| (make revb-timing)                 |                           |                           |
+------------------------------------+---------------------------+---------------------------+
| Revision B power (typical)         | 105.23 mW                 | 105.24 mW                 |
+------------------------------------+---------------------------+---------------------------+

The ECO's first round moved the same 29 tree buffers and 28 registers as run 035 (four record store
registers found no net, FLW-0959), changed 120 cells, routed 294 nets again, and needed one antenna pass
after routing; one round was enough. Its figures after fill and sign-off equal run 035's, which ran the same
ECO on run 032's routed database.

Steps: 3 of 27 failed. signoff and revb-signoff are open, not passed, on the TopMetal2 density rule alone,
which the command runs on the block and which belongs to the chip (requirements, section 6; the 'tool:'
rows of signoff/pending, retried with signoff 1.6d and still failing). revb-eco fails on the tie-break's 45
gates against 30, while its database is written and used by the steps after it. Every other step passed:
flow-to-gds (7,648 s), fill, power-sources, scan-shift and its fault case, xcheck and its fault case,
floorplan-final (53.5% of the core less the keep-out, 2.70% spares in 208 groups, farthest logic 118.4 um,
9 chains of 1,104 to 1,105 and 67 flops) and its fault case, clock-skew and its fault case,
revb-gatesim-fault (ties and sticky fail on both of revision A's netlists from every start), and in
revision B's branch the fill, synthesis, timing, instance list and XOR with their fault cases, the bench runs
and their fault case, and the hand-off with its fault case for both revisions. Revision B's frozen class
(placement, base layers, pins, pin order, outline, clock tree, ports) and its goals (no cell added,
removed, resized or moved) pass.

The hand-off's timing models give the register insertion of ``clk`` as 2.445, 2.583 and 2.871 ns (minimum,
mean, maximum) at the slow corner, 1.592, 1.690 and 1.920 ns at typical and 1.110, 1.194 and 1.393 ns at
fast, without the clock port's driving cell (doc/integration.rst).

What stays open after this run: the TopMetal2 density rows ('tool:'), the tie-break's gate count (45
against 30, three mappings tried, signoff/pending), and the correlation gap of 0.43 ns between global route
and the routed database before the ECO (run 035's record), against the aim of 0.3 ns. The clock_skew
pending row is taken out, since make clock-skew passes in a full run.

runs/signoff.csv comes from this run. The verdict lines of both sign-off runs, the verdicts of every step,
make clock-skew, the revision B gate counts and the vector stage timing are in 037_signoff.txt.
